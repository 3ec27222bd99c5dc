#!/bin/bash
# Four-state check of the top's control outputs

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${XCHECK_BUILD:-$root/build/xcheck}"
rtl_dir="${RTL_DIR:-rtl}"
revision_args=()
if [ -n "${REVISION:-}" ]; then
  revision_args=("+revision=$REVISION")
fi
cd "$root"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "xcheck: FLOW_HOME is not set, so the fakeram models cannot be found" >&2
  exit 1
fi
mkdir -p "$build"

# Copy the SRAM models
# The kit's models OR each write into the old word, so the write is made plain. Icarus cannot parse
# their specify block, which holds only zero delays and timing checks, so it is dropped.
echo "xcheck: preparing SRAM models in $build"
for size in 256x64 256x128; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' \
      "$FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v" > "$build/fakeram_$size.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_$size.v"; then
    echo "xcheck: could not correct the write of fakeram_$size" >&2
    exit 1
  fi
done

# Compile the bench and the RTL, packages first
if [ ! -d "$rtl_dir" ]; then
  echo "xcheck: FAIL, no RTL in $rtl_dir" >&2
  exit 1
fi
packages=$(ls "$rtl_dir"/*_pkg.sv 2>/dev/null || true)
modules=$(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
echo "xcheck: compiling $rtl_dir with $(iverilog -V 2>&1 | head -1)"
rm -f "$build/pfe_tb.vvp"
status=0
iverilog -g2012 -gsupported-assertions -s pfe_tb -o "$build/pfe_tb.vvp" \
  $packages $modules macros/fakeram7_64x28.v "$build/fakeram_256x64.v" "$build/fakeram_256x128.v" \
  tb/pfe_tb.sv > "$build/compile.log" 2>&1 || status=$?
grep -v 'sorry: constant selects' "$build/compile.log" || true
if [ "$status" -ne 0 ] || [ ! -s "$build/pfe_tb.vvp" ]; then
  echo "xcheck: FAIL, the bench and RTL do not compile under Icarus" >&2
  exit 1
fi

# Run the check
echo "xcheck: running +test=xcheck ${revision_args[*]:-}"
status=0
vvp -n "$build/pfe_tb.vvp" +test=xcheck +period_ns=1.25 "${revision_args[@]}" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL' "$build/run.log" || ! grep -q '^BENCH PASS' "$build/run.log"; then
  echo "xcheck: FAIL" >&2
  exit 1
fi
echo "xcheck: PASS"
