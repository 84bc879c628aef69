#!/bin/sh
# faulty copies of a hand-off folder, each with one view truncated or replaced: HANDOFF FLOW_BUILD OUTPUT
set -e
handoff=$(readlink -f "$1")
flow=$(readlink -f "$2")
out=$3
rm -rf "$out"
mkdir -p "$out"

copy() {
  mkdir -p "$out/$1/trellis" "$out/$1/akikiki"
  ln -s "$handoff/SHA256SUMS" "$out/$1/SHA256SUMS"
  for file in "$handoff"/trellis/* "$handoff"/akikiki/*; do
    ln -s "$file" "$out/$1/${file#$handoff/}"
  done
}

# the first half of a file, cut at a line end where the file has lines
truncate_view() {
  rm "$out/$1/$2"
  size=$(stat -c %s "$handoff/$2")
  head -c $((size / 2)) "$handoff/$2" > "$out/$1/$2"
}

cut_lines() {
  rm "$out/$1/$2"
  lines=$(wc -l < "$handoff/$2")
  head -n $((lines / 2)) "$handoff/$2" > "$out/$1/$2"
}

# parasitics cut before the net record nearest the middle, so that the file still parses and the
# nets after it have none
cut_nets() {
  rm "$out/$1/$2"
  lines=$(wc -l < "$handoff/$2")
  keep=$(awk -v half=$((lines / 2)) 'NR >= half && /^\*D_NET/ { print NR - 1; exit }' "$handoff/$2")
  head -n "$keep" "$handoff/$2" > "$out/$1/$2"
}

replace_view() {
  rm "$out/$1/$2"
  ln -s "$3" "$out/$1/$2"
}

# GDS stream cut in half
copy gds_truncated
truncate_view gds_truncated trellis/trellis.gds

# the GDS written before fill handed off in place of the filled one
copy gds_unfilled
replace_view gds_unfilled akikiki/akikiki.gds "$flow/akikiki/results/ihp-sg13g2/akikiki/base/6_final.gds"

# abstract cut in half
copy lef_truncated
cut_lines lef_truncated trellis/trellis.lef

# the fast corner's Liberty under the slow corner's name
copy lib_renamed
replace_view lib_renamed trellis/trellis_slow.lib "$handoff/trellis/trellis_fast.lib"

# one register of the netlist on a master that no library has
copy netlist_unlinked
rm "$out/netlist_unlinked/trellis/trellis.v"
sed '0,/^ sg13g2_sdfrbpq_1 /s// sg13g2_sdfrbpq_missing /' "$handoff/trellis/trellis.v" > "$out/netlist_unlinked/trellis/trellis.v"
grep -q sg13g2_sdfrbpq_missing "$out/netlist_unlinked/trellis/trellis.v"

# parasitics cut in half
copy spef_truncated
cut_nets spef_truncated trellis/trellis.spef

# the core clock port renamed in the constraints
copy sdc_renamed
rm "$out/sdc_renamed/trellis/trellis.sdc"
sed 's/get_ports core_clk/get_ports core_clock/' "$handoff/trellis/trellis.sdc" > "$out/sdc_renamed/trellis/trellis.sdc"
grep -q 'get_ports core_clock' "$out/sdc_renamed/trellis/trellis.sdc"

# a listed spare on another master than the layout's
copy spares_master
rm "$out/spares_master/trellis/trellis_spares.csv"
awk -F, -v OFS=, '!done && $2 == "sg13g2_inv_1" { $2 = "sg13g2_inv_2"; done = 1 } { print }' \
  "$handoff/trellis/trellis_spares.csv" > "$out/spares_master/trellis/trellis_spares.csv"
grep -q ',sg13g2_inv_2,' "$out/spares_master/trellis/trellis_spares.csv"
