#!/bin/bash
# Writes a broken copy of each new module, which the matching proof must reject.
set -euo pipefail

out_dir=$1
mkdir -p "$out_dir"

# $1 source, $2 sed expression, $3 text that only the broken copy contains
break_copy() {
  local target
  target=$out_dir/$(basename "$1")
  sed -E "$2" "$1" > "$target"
  grep -qF "$3" "$target" || { echo "make_faults.sh: $1 was not changed"; exit 1; }
}

# Read the entry one place behind the pointer, which is written the cycle before.
break_copy rtl/delay_buffer.sv \
  's/pointer\[index\]\}\}/pointer[(index + 1) % ENTRIES]}}/' \
  'pointer[(index + 1) % ENTRIES]}}'

# Buffer one entry short.
break_copy rtl/flag_delay_line.sv \
  's/\.ENTRIES \(DEPTH - 1\)/.ENTRIES (DEPTH - 2)/' \
  '.ENTRIES (DEPTH - 2)'

# Pick the words in reverse order.
break_copy rtl/target_broadcast.sv \
  "s/slot_index == 4'\(entry\)/slot_index == 4'(TARGETS - 1 - entry)/" \
  "slot_index == 4'(TARGETS - 1 - entry)"

# Leave the reset out of the configuration gate.
break_copy rtl/tile_column.sv \
  's/\.enable      \(config_moved \| reset\)/.enable      (config_moved)/' \
  '.enable      (config_moved)'
