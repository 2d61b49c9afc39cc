========================================
R04 Timing-driven global placement stalls
========================================

The first placements ran ``flow/global_place.tcl`` with ``global_placement
-timing_driven`` on the scan-swapped netlist of 92,252 cells (C = 4). Neither
run reached its first Nesterov report. The log stopped after the initial
placement::

    [InitialPlace]  Iter: 19 conjugate gradient residual: 0.00001373 HPWL: 303109203
    [InitialPlace]  Iter: 20 conjugate gradient residual: 0.00001446 HPWL:

Stack samples of the running process showed it inside the resizer's
rebuffering of the timing-driven reweighting, in every sample over ten
minutes::

    rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    rsz::Resizer::findResizeSlacks(bool)
    gpl::TimingBase::executeTimingDriven(bool)

Cause. The first run had every scan flop's SE pin on ``scan_en`` already, a
single net of 13,300 pins, and the samples sat in the iteration over a net's
pins and in delay invalidation. Which net was being rebuffered was not seen.
With SE connected only at stitching, the second run still spent all its time
in ``fullyRebuffer``, because the RTL then missed timing on thousands of
paths and each reweighting rebuffers the worst nets one by one. Both runs
were stopped, after 25 and 15 minutes.

Fix. The scan enable is now connected when the chains are stitched, after
global placement. Timing-driven placement is a setting of its own
(``PLACE_TIMING_DRIVEN``, with the reweighting points in
``PLACE_REWEIGHT_OVERFLOW``), off for now so that the flow through placement
fits the time of CI. It will be switched on again once placed slack is near
the period, when the reweighting has few nets to rebuffer.

The table below compares the runs.

================================  ==============  ==============  ================
Run                               Scan enable     Timing-driven   Global placement
================================  ==============  ==============  ================
first                             before placing  yes             stopped at 25 min
second                            at stitching    yes             stopped at 15 min
third                             at stitching    no              2 min
================================  ==============  ==============  ================

Not checked: whether timing-driven placement would have given a better
placed slack. That comparison waits for an RTL whose placed slack is near the
period.
