#!/bin/bash
# Writes each surviving mutant of the top's mutant check as a copy of its module with the suffix _mutant.
set -euo pipefail

out_dir=$1
mkdir -p "$out_dir"

# $1 module, $2 sed expression for the mutated line or lines, $3 text that only the mutant contains
mutate() {
  local target=$out_dir/$1_mutant.sv
  sed -E -e "s/^module $1\b/module $1_mutant/" -e "$2" "rtl/$1.sv" > "$target.tmp"
  grep -q "^module $1_mutant\b" "$target.tmp" && grep -qF "$3" "$target.tmp" ||
    { echo "make_mutants.sh: rtl/$1.sv was not changed as expected"; exit 1; }
  mv "$target.tmp" "$target"
}

# Mutant 28. Only the load condition of config_staged takes the stuck apply bit, config_moved keeps it.
mutate pass_scheduler \
  '271s/slot_delay\[BROADCAST_STAGE\]\[3\] && slot_delay\[BROADCAST_STAGE\]\[0\]\)$/slot_delay[BROADCAST_STAGE][3] \&\& 1'"'"'b1)/' \
  "slot_delay[BROADCAST_STAGE][3] && 1'b1)"

# Mutant 98. Yosys folds the inverter of reset_active into the resets of slot_valid_q, valid, strobe and the
# line buffer pointer, so the stuck inverter output reaches only the stage enables.
mutate force_tile \
  '/^  assign stage_enable\[/s/reset_active/1'"'"'b1/' \
  "valid[TILE_LATENCY] | 1'b1;"

# Mutant 109. The module is instantiated as column 3 only.
mutate tile_column \
  '175s/\(bus_target_valid \| reset\)/(bus_target_valid | 1'"'"'b0)/' \
  "(bus_target_valid | 1'b0)"
