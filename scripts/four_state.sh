#!/usr/bin/env bash
# Four-state simulation of psc in Icarus from an unknown start
set -euo pipefail

usage="usage: scripts/four_state.sh [FILE.v ...]
Simulates rtl/*.v, or the given files instead (a netlist, or the RTL with one module
swapped for an edited copy), from an all-X start and fails if s_axis_tready,
m_axis_tvalid, m_axis_tlast or m_axis_tuser is unknown after reset has acted.
To see it fail, drop the resets of a copy of one unit and pass the copy with the
rest of the RTL, for example
  sed \"s/if (reset)/if (1'b0)/\" rtl/psc_row_write.v > build/four_state/bad.v
  scripts/four_state.sh \$(ls rtl/*.v | grep -v psc_row_write) build/four_state/bad.v"

case "${1:-}" in
  -h|--help) echo "$usage"; exit 0 ;;
esac

files=()
for file in "$@"; do
  [ -f "$file" ] || { echo "$usage" >&2; echo "FAIL: no file $file" >&2; exit 2; }
  files+=("$(realpath "$file")")
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/four_state
mkdir -p "$work"
[ ${#files[@]} -gt 0 ] || files=(rtl/*.v)

# Cell models
# A netlist, told apart from RTL by its flip-flop cells, takes the kit's cell models.
# Icarus rejects their ifnone edge paths, so those lines are dropped, and the RVT
# models are renamed for the LVT and SLVT cells.
models=(tb/models/fakeram_256x64.v)
if grep -Eq '(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_' "${files[@]}"; then
  kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
  mkdir -p "$work/cells"
  for source in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$source")
    sed '/ifnone.*edge/d' "$source" > "$work/cells/$name"
    for flavour in L SL; do
      sed -e '/ifnone.*edge/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          "$source" > "$work/cells/${flavour}_$name"
    done
  done
  models+=("$work"/cells/*.v)
else
  models+=(tb/models/icg_model.v)
fi

iverilog -g2012 -o "$work/psc.vvp" -s psc_four_state_tb \
  tb/psc_four_state_tb.v "${models[@]}" "${files[@]}"
vvp -n "$work/psc.vvp" | tee "$work/psc.log"

grep -q "^FOUR-STATE PASS" "$work/psc.log" && ! grep -q "^FAIL" "$work/psc.log"
