#!/usr/bin/env bash
# Skew simulation of the BIST_STATUS crossing: run.sh [RTL_FILE] [+plusarg ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${1:-$root/rtl/mesh/mesh_apb_regs.sv}
shift $(( $# > 0 ? 1 : 0 ))
build=${BUILD:-$root/build/tests/status_skew}

# The clock gate comes from the same tree as the register block when that
# tree has one, so a copy under review is built with its own neighbours.
gate=$(dirname "$rtl")/../common/pf_clock_gate.sv
if [ ! -f "$gate" ]; then
  gate=$root/rtl/common/pf_clock_gate.sv
fi

sources=(
  "$here/status_skew_pkg.sv"
  "$here/pf_sync.sv"
  "$rtl"
  "$gate"
  "$root/scripts/sim/icg_model.v"
  "$here/status_skew_tb.sv"
)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "status-skew: missing $source"
    exit 1
  fi
done

# The core reset reaches the block only where the status word is staged in
# the core.
defines=()
if grep -Eq '^\s*input\s+logic\s+core_rst_n\b' "$rtl"; then
  defines+=(-DCORE_RESET_PORT)
fi

# build
mkdir -p "$build" || exit 1
printf '+timescale+1ps/10fs\n' > "$build/timescale.f"
rm -f "$build/status_skew.vvp"
if ! iverilog -g2012 -c "$build/timescale.f" "${defines[@]}" -s status_skew_tb -o "$build/status_skew.vvp" "${sources[@]}" \
    > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "status-skew: compile failed, see $build/compile.log"
  exit 1
fi

# run
echo "status-skew: $rtl"
vvp -n "$build/status_skew.vvp" "$@" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ] && ! grep -q '^status-skew: .* phases, 0 bad reads$' "$build/run.log"; then
  echo "status-skew: no closing line"
  status=1
fi
exit "$status"
