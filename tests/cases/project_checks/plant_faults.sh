#!/bin/sh
# faulty copies of a sign-off run of trellis, each beside the run's own files: RUN OUTPUT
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
