#!/usr/bin/env bash
# deliberate test bug: removes the reset of the drain's word counter in a copy of the RTL, whose X
# reaches m_axis_tlast once the first tile drains. Prints the copy's file list.
set -euo pipefail

copy=build/faults/xprop
rm -rf "$copy"
mkdir -p "$copy"
files=()
for file in $(scripts/design_files); do
  cp "$file" "$copy/"
  files+=("$copy/$(basename "$file")")
done

sed -i "/word_count <= '0;/d" "$copy/kwdr_drain.sv"
if cmp -s rtl/kwdr_drain.sv "$copy/kwdr_drain.sv"; then
  echo "xprop_reset_removed: no reset of word_count found in rtl/kwdr_drain.sv" >&2
  exit 1
fi
echo "${files[@]}"
