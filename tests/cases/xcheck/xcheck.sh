#!/bin/sh
# usage: xcheck.sh VIEW... (rtl, synth, place, final); RTL_DIR selects another copy of the RTL and
# FLOW_BUILD another build folder
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir=$(cd "$root" && cd "${RTL_DIR:-rtl}" && pwd) || exit 1
flow=${FLOW_BUILD:-$root/build/flow}
work_root=$root/build/xcheck
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
lefs=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram=RM_IHPSG13_1P_512x32_c2_bm_bist

if [ $# -eq 0 ]; then
  echo "usage: xcheck.sh VIEW... (rtl, synth, place, final)"
  exit 1
fi

models() {
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_io/verilog/sg13g2_io.v"
  echo "+define+FUNCTIONAL"
  echo "$cells/sg13g2_sram/verilog/$sram.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
}

bench() {
  echo "$root/tb/soqpsk_pkg.sv"
  echo "$root/tb/sample_driver.sv"
  echo "$here/tb_xcheck.sv"
}

need() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "missing: $file"
      return 1
    fi
  done
}

# placed levels are read from their DEF, because the placed databases are not readable here
placed_netlist() {
  NETLIST_LEFS="$1" NETLIST_DEF=$2 NETLIST_VERILOG=$3 \
    openroad -no_splash -threads 4 -exit "$here/placed_netlist.tcl" > "$3.log" 2>&1 || { echo "netlist not written: $3.log"; return 1; }
}

run_view() {
  view=$1
  work=$work_root/$view
  rm -rf "$work"
  mkdir -p "$work"
  cd "$work" || return 1

  case $view in
    rtl)
      need "$root/design.json" || return 1
      { models
        python3 -c "import json, sys; [print(sys.argv[2] + '/' + name.split('/', 1)[1]) for name in json.load(open(sys.argv[1]))['files']]" \
          "$root/design.json" "$rtl_dir"
        bench; } > files.f || return 1
      "$root/tools/simulate" files.f tb_xcheck 1 > run.log 2>&1
      ;;
    synth)
      need "$flow/akikiki/synth/akikiki.v" "$flow/trellis/synth/trellis.v" || return 1
      { models; echo "$flow/akikiki/synth/akikiki.v"; echo "$flow/trellis/synth/trellis.v"; bench; } > files.f
      "$root/tools/simulate_netlist" files.f tb_xcheck 1 > run.log 2>&1
      ;;
    place)
      top_def=$flow/akikiki/results/ihp-sg13g2/akikiki/base/3_place.def
      trellis_def=$flow/trellis/results/ihp-sg13g2/trellis/base/3_place.def
      trellis_lef=$flow/trellis/abstract/trellis.lef
      need "$top_def" "$trellis_def" "$trellis_lef" || return 1
      placed_netlist "$lefs/sg13g2_tech.lef $lefs/sg13g2_stdcell.lef" "$trellis_def" "$work/trellis.v" || return 1
      placed_netlist "$lefs/sg13g2_tech.lef $lefs/sg13g2_stdcell.lef $lefs/sg13g2_io.lef $lefs/bondpad_70x70.lef \
        $cells/sg13g2_sram/lef/$sram.lef $trellis_lef" "$top_def" "$work/akikiki.v" || return 1
      { models; echo "$work/akikiki.v"; echo "$work/trellis.v"; bench; } > files.f
      "$root/tools/simulate_netlist" files.f tb_xcheck 1 > run.log 2>&1
      ;;
    final)
      top_netlist=${XCHECK_TOP_NETLIST:-$flow/akikiki/results/ihp-sg13g2/akikiki/base/6_final.v}
      trellis_netlist=$flow/trellis/results/ihp-sg13g2/trellis/base/6_final.v
      need "$top_netlist" "$trellis_netlist" || return 1
      { models; echo "$top_netlist"; echo "$trellis_netlist"; bench; } > files.f
      "$root/tools/simulate_netlist" files.f tb_xcheck 1 > run.log 2>&1
      ;;
    *)
      echo "unknown view: $view"
      return 1
      ;;
  esac

  status=$?
  grep -E '^(unknown|lock|no lock|[0-9]+ rising|PASS|FAIL)' run.log
  test $status -eq 0 && grep -q '^PASS xcheck' run.log
}

# each view is judged from 8 core cycles after rst_n falls, the depth of the sample domain reset
failed=""
for view in "$@"; do
  echo "== xcheck $view"
  run_view "$view" || failed="$failed $view"
done

if [ -n "$failed" ]; then
  echo "xcheck failed:$failed"
  exit 1
fi
