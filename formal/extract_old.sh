#!/bin/bash
# Writes the modules of the reference commit under new names, so that they can sit beside the current ones.
set -euo pipefail

reference=$1
out_dir=$2
shift 2

mkdir -p "$out_dir"
for module in "$@"; do
  git show "$reference:rtl/$module.sv" |
    sed -E "s/^module $module\b/module ${module}_old/" > "$out_dir/${module}_old.sv.tmp"
  grep -q "^module ${module}_old\b" "$out_dir/${module}_old.sv.tmp"
  mv "$out_dir/${module}_old.sv.tmp" "$out_dir/${module}_old.sv"
done
