# ============================================================================
# scan_common.py : flop queries shared by the scan stages
# ============================================================================

import re

import odb

PLAIN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"SDFHx(\d)_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_PORTS = ("clk", "axi_clk")
RESET_PORTS = ("rst_n", "axi_rst_n")


def is_flop(inst):
    name = inst.getMaster().getName()
    return bool(PLAIN_FLOP.match(name) or SCAN_FLOP.match(name))


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(flop):
    """Name of the clock port that reaches a flop through buffers and gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName() if source.getName() in CLOCK_PORTS else None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def loads_through_buffers(net):
    """Input pins fed by a net, looking through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
            else:
                found.append(iterm)
    return found


def synchronizer_flops(block):
    """Both stages of every reset synchronizer, traced from the reset ports."""
    stages = set()
    for port in RESET_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None:
            raise RuntimeError(f"no port {port}")
        first = [iterm.getInst() for iterm in loads_through_buffers(bterm.getNet())
                 if is_flop(iterm.getInst()) and iterm.getMTerm().getName() == "D"]
        if len(first) != 1:
            raise RuntimeError(f"{port} reaches {len(first)} flop D pins, expected one")
        second = [iterm.getInst() for iterm in loads_through_buffers(first[0].findITerm("QN").getNet())
                  if is_flop(iterm.getInst()) and iterm.getMTerm().getName() == "D"]
        if len(second) != 1:
            raise RuntimeError(f"the first stage behind {port} feeds {len(second)} flops, expected one")
        stages.add(first[0].getName())
        stages.add(second[0].getName())
    return stages
