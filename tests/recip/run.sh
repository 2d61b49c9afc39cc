#!/bin/sh
# ============================================================================
# run.sh : reciprocal core unit test
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RECIP_BUILD:-$root/build/recip/unit}
python=${PYTHON:-python3}
cd "$root"

# Vectors must match the model
mkdir -p "$build/cases"
"$python" tests/recip/gen_recip_vectors.py --output "$build/cases"
for name in recip_info recip_stimulus recip_expected; do
  if ! cmp -s "$build/cases/$name.hex" "tests/cases/$name.hex"; then
    echo "tests/cases/$name.hex differs from the model, rerun tests/recip/gen_recip_vectors.py"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build and run
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module minv_recip_core_tb -Mdir "$build/obj" \
  rtl/minv_recip_seed.sv rtl/minv_recip_core.sv tests/recip/minv_recip_core_tb.sv \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

timeout 300 "$build/obj/Vminv_recip_core_tb" +cases=tests/cases +verilator+quiet > "$build/sim.log" 2>&1 || true
grep '^FAIL' "$build/sim.log" || true

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$build/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
case "$result" in
  *" passed, 0 failed") ;;
  *) exit 1 ;;
esac
