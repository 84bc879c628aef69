#!/bin/sh
# faulty copies of a sign-off run of trellis, each beside the run's own files: RUN OUTPUT [TOP RUN]
set -e
run=$(readlink -f "$1")
out=$2
rm -rf "$out"
mkdir -p "$out"

copy() {
  mkdir -p "$out/$1/layout" "$out/$1/parasitics" "$out/$1/ir"
  for file in "$run"/layout/final.v "$run"/layout/final.def "$run"/parasitics/*.spef "$run"/ir/*.csv "$run"/ir/*.log; do
    ln -s "$file" "$out/$1/${file#$run/}"
  done
}

# slow corner parasitics left out
copy no_spef
rm "$out/no_spef/parasitics/slow_1p08V_125C.spef"

# parasitics of the first 20 nets cut out of the slow corner
copy cut_spef
rm "$out/cut_spef/parasitics/slow_1p08V_125C.spef"
awk '/^\*D_NET/ { nets++ } nets >= 1 && nets <= 20 { next } { print }' "$run/parasitics/slow_1p08V_125C.spef" \
  > "$out/cut_spef/parasitics/slow_1p08V_125C.spef"

# one register of the netlist on a master that no library has
copy unlinked
rm "$out/unlinked/layout/final.v"
sed '0,/^ sg13g2_sdfrbpq_1 /s// sg13g2_sdfrbpq_missing /' "$run/layout/final.v" > "$out/unlinked/layout/final.v"

# the functional core clock tightened from 8.51 to 7.0 ns
sed 's/set period 8.51/set period 7.0/' constraints/trellis.sdc > "$out/tight_clock.sdc"
grep -q 'set period 7.0' "$out/tight_clock.sdc"

# drop analysis without its voltage file
copy no_voltage
rm "$out/no_voltage/ir/VDD.voltage.csv"

# the Via1 arrays of the grid left out of the layout, all but the last of each net
copy no_via1
rm "$out/no_via1/layout/final.def"
sed '/^SPECIALNETS/,/^END SPECIALNETS/{/ via1_2_[^;]*$/d}' "$run/layout/final.def" > "$out/no_via1/layout/final.def"

# the cells of spare module 00 taken out of the final layout, so that the logic around it has no module near
mkdir -p "$out/spare_gap/layout"
awk '
  function spare() { return section && $1 == "-" && $2 ~ /^([^ ]*\/)?spare_00_[a-z0-9_]+$/ }
  /^COMPONENTS / { section = 1 }
  /^END COMPONENTS/ { section = 0 }
  FNR == NR { removed += spare(); next }
  /^COMPONENTS / { print "COMPONENTS", $2 - removed, ";"; next }
  spare() { next }
  { print }
  END { if (removed != 11) exit 1 }' "$run/layout/final.def" "$run/layout/final.def" > "$out/spare_gap/layout/final.def"

# faulty copies of the top's drop analysis, when the top's run is given as a third argument
[ -n "$3" ] || exit 0
top=$(readlink -f "$3")
units=$(grep -m1 '^UNITS DISTANCE MICRONS' "$top/layout/final.def" | awk '{ print $4 }')

copy_top() {
  mkdir -p "$out/$1/layout" "$out/$1/ir"
  for file in "$top"/layout/final.def "$top"/ir/*.csv "$top"/ir/*.log; do
    ln -s "$file" "$out/$1/${file#$top/}"
  done
}

# lower left corner of a placed component, in um
corner() {
  grep -m1 -F -- "- $1 " "$top/layout/final.def" | awk -v units="$units" '{ print $(NF - 4) / units, $(NF - 3) / units }'
}

# one supply pad overloaded: every segment on the bond pad of pad_west_07_vss carries 20 times its current
copy_top pad_overload
set -- $(corner 'IO_BOND_u_pads\/pad_west_07_vss')
[ $# -eq 2 ]
rm "$out/pad_overload/ir/VSS.current.csv"
awk -F, -v OFS=, -v x="$1" -v y="$2" '
  function on_pad(px, py) { return px >= x && px <= x + 70 && py >= y && py <= y + 70 }
  NR > 1 && (on_pad($2, $3) || on_pad($5, $6)) { $7 = 20 * $7 }
  { print }' "$top/ir/VSS.current.csv" > "$out/pad_overload/ir/VSS.current.csv"

# the partition given no current: the vias onto the TopMetal1 pins of trellis carry nothing, as in run 17
copy_top partition_current
set -- $(corner 'u_core\/u_trellis') $(awk -v units="$units" '/^DIEAREA/ { print $7 / units; exit }' "$run/layout/final.def")
[ $# -eq 3 ]
rm "$out/partition_current/ir/VDD.current.csv"
awk -F, -v OFS=, -v x="$1" -v y="$2" -v size="$3" '
  function inside(px, py) { return px >= x && px <= x + size && py >= y && py <= y + size }
  NR > 1 && ($1 "-" $4 == "TopMetal1-TopMetal2" || $1 "-" $4 == "TopMetal2-TopMetal1") && inside($2, $3) { $7 = 0 }
  { print }' "$top/ir/VDD.current.csv" > "$out/partition_current/ir/VDD.current.csv"

# corner power without the fast corner's parasitics of the top
mkdir -p "$out/corner_spef/layout" "$out/corner_spef/parasitics" "$out/corner_spef/activity"
for file in "$top"/layout/final.v "$top"/parasitics/*.spef "$top"/activity/activity.tcl; do
  ln -s "$file" "$out/corner_spef/${file#$top/}"
done
rm "$out/corner_spef/parasitics/fast_1p32V_m40C.spef"

# the pad ring opened: one IOVDD pad left out of the final layout
grep -v -F -- '- u_pads\/pad_north_11_iovdd sg13g2_IOPadIOVdd ' "$top/layout/final.def" > "$out/io_open.def"
[ $(($(wc -l < "$top/layout/final.def") - $(wc -l < "$out/io_open.def"))) -eq 1 ]

# corner power with 20 nets cut out of the top's slow corner parasitics
mkdir -p "$out/corner_cut/layout" "$out/corner_cut/parasitics" "$out/corner_cut/activity"
ln -s "$top/layout/final.v" "$out/corner_cut/layout/final.v"
ln -s "$top/activity/activity.tcl" "$out/corner_cut/activity/activity.tcl"
awk '/^\*D_NET/ { nets++ } nets >= 1000 && nets <= 1019 { next } { print }' "$top/parasitics/slow_1p08V_125C.spef" \
  > "$out/corner_cut/parasitics/slow_1p08V_125C.spef"
