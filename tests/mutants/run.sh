#!/bin/sh
# Formal checks of the convolver's surviving control mutants: run.sh [proofs|bad]
set -u
cd "$(dirname "$0")/../.."

mode=${1:-proofs}
here=tests/mutants
build=${BUILD:-build/mutant_proofs}
mkdir -p $build/src $build/units
log=$build/$mode.log
: > $log

# Convolver parameters of each level, as fec_conv derives them from LANES
level_params() {
  case $1 in
    fec) echo "-G LANES=12 -G GROUPS=3 -G OFFSET_STEP=4 -G OFFSET_COUNT=4" ;;
    fec16) echo "-G LANES=16 -G GROUPS=4 -G OFFSET_STEP=16 -G OFFSET_COUNT=1" ;;
  esac
}

# The ECO 1 and fec16 copies take the convolver unchanged from rtl/, so the
# proofs read it there. A patch that reaches it fails the run.
conv_untouched() {
  ! grep -l '^+++ b/rtl/fec_conv' "$@"
}

# Every check gives one verdict line: PASS|FAIL NAME SOLVER SECONDS, then the outcome
checks=0
failed=0
started=$(date +%s)
verdict() {
  printf '%-4s %-32s %-10s %5s s  %s\n' "$@" | tee -a $log
  [ "$1" = PASS ] || failed=$((failed + 1))
}
fail() {
  verdict FAIL "$1" none 0 "$2"
}

# RTL copy with one patch applied: variant NAME
variant() {
  rm -rf $build/src/$1
  mkdir -p $build/src/$1
  cp -r rtl $build/src/$1/
  patch -p1 -s -d $build/src/$1 < $here/$1.patch
}

# One unit elaborated, renamed and written as RTLIL, with its registers
# brought out as ports if EXPOSE is 1: unit OUTPUT MODULE NAME EXPOSE PARAMETERS SOURCES...
unit() {
  output=$1 module=$2 name=$3 expose=$4 parameters=$5
  shift 5
  yosys -q -l $build/units/$output.log -p "
    read_slang $* --top $module $parameters
    hierarchy -top $module
    proc
    flatten
    memory_map
    opt_clean
    rename $module $name
    $([ $expose = 1 ] && echo expose -dff)
    write_rtlil $build/units/$output.il" > /dev/null || fail unit_$output "elaboration failed"
}

# A check's netlist and its run: check NAME SBY TASK EXPECTED TOP CHPARAM SHARE UNITS... -- WRAPPERS...
# SHARE is none for a miter that states its own start, or start with the
# further options of share_init.py for a pair whose registers start equal.
# EXPECTED is PASS for a proof and FAIL for a bad
# input, which must give a counterexample. Any other outcome, time-outs and
# undecided proofs included, fails the run.
check() {
  name=$1 sby=$2 task=$3 expected=$4 top=$5 chparam=$6 share=$7
  shift 7
  checks=$((checks + 1))
  began=$(date +%s)
  solver=$(sed -n '/^\[engines\]/{n;s/ /\//g;p;q}' $here/$sby.sby)
  solver=${solver:-none}
  reads=""
  while [ "$1" != "--" ]; do
    reads="$reads read_rtlil $build/units/$1.il;"
    shift
  done
  shift
  dir=$build/$name
  rm -rf $dir
  mkdir -p $dir
  yosys -q -l $dir/miter.log -p "
    $reads
    read_verilog -formal -sv $*
    ${chparam:+chparam $chparam $top}
    hierarchy -top $top
    proc
    flatten
    opt_clean
    write_rtlil $dir/miter.il" > /dev/null \
    || { verdict FAIL $name $solver $(($(date +%s) - began)) "miter not built"; return; }
  if [ "$share" = none ]; then
    cp $dir/miter.il $dir/design.il
  else
    (set -f; python3 $here/share_init.py $dir/miter.il $dir/design.il ${share#start} > $dir/share.log) \
      || { verdict FAIL $name $solver $(($(date +%s) - began)) "registers not paired"; return; }
  fi
  cp $here/$sby.sby $dir/
  (cd $dir && sby -f $sby.sby $task > sby.log 2>&1)
  status=$(cut -d ' ' -f 1 $dir/${sby}_$task/status 2>/dev/null)
  outcome="${status:-none}, expected $expected"
  if [ "${status:-none}" = "$expected" ]; then
    verdict PASS $name $solver $(($(date +%s) - began)) "$outcome"
  else
    verdict FAIL $name $solver $(($(date +%s) - began)) "$outcome"
  fi
}

# Sources and the units of both modes
if ! conv_untouched eco/*.patch fec16/*.patch; then
  fail conv_untouched "a level patch reaches the convolver"
fi
for level in fec fec16; do
  unit sequencer_rtl_$level fec_conv_sequencer gold_sequencer 0 "$(level_params $level)" rtl/fec_conv_sequencer.sv
  unit sequencer_exposed_$level fec_conv_sequencer sequencer_unit 1 "$(level_params $level)" rtl/fec_conv_sequencer.sv
done
for group in 0 1 2 3; do
  unit lane_group_fec16_$group fec_conv_lane_group lane_group_unit 0 \
    "-G FIRST_LANE=$((4 * group)) -G GROUP_LANES=4 -G OFFSET_STEP=16 -G OFFSET_COUNT=1" \
    rtl/fec_conv_lane.sv rtl/fec_conv_lane_group.sv
  [ $group -lt 3 ] && unit lane_group_fec_$group fec_conv_lane_group lane_group_unit 0 \
    "-G FIRST_LANE=$((4 * group)) -G GROUP_LANES=4 -G OFFSET_STEP=4 -G OFFSET_COUNT=4" \
    rtl/fec_conv_lane.sv rtl/fec_conv_lane_group.sv
done
unit window_rtl fec_conv_window gold_window 1 "" rtl/fec_conv_window.sv

# Registers of the two copies start equal. In the sequencer pair every
# register but the centre tap stays equal, and in the lane group pair the
# centre tap flags may differ only where no operand of the stage is valid.
stages="operand sum partial product accumulator"
sequencer_share="start --equal ^(?!.*centre_tap_q)"
lane_group_share="start --equal ^(?!.*_last_q)$(for stage in $stages; do printf ' --guard %s_last_q:%s_valid_q' $stage $stage; done)"

case $mode in
  proofs)
    for patch in mutant102 mutant102_bit0 mutant109; do
      variant $patch
    done
    for level in fec fec16; do
      for patch in mutant102 mutant102_bit0; do
        unit sequencer_${patch}_$level fec_conv_sequencer mutant_sequencer 0 "$(level_params $level)" \
          $build/src/$patch/rtl/fec_conv_sequencer.sv
      done
    done
    unit window_mutant109 fec_conv_window mutant_window 1 "" $build/src/mutant109/rtl/fec_conv_window.sv

    # 102: centre tap raised in reset, in every group and in group 0 only
    for level in fec fec16; do
      [ $level = fec ] && chparam="-set LANES 12 -set GROUPS 3 -set OFFSET_COUNT 4" \
                       || chparam="-set LANES 16 -set GROUPS 4 -set OFFSET_COUNT 1"
      for mutant in mutant102 mutant102_bit0; do
        check ${mutant}_${level}_sequencer sequencer prove PASS sequencer_miter "$chparam" "$sequencer_share" \
          sequencer_rtl_$level sequencer_${mutant}_$level -- $here/sequencer_miter.sv
      done
      [ $level = fec ] && groups="0 1 2" || groups="0 1 2 3"
      [ $level = fec ] && chparam="-set OFFSET_COUNT 4" || chparam="-set OFFSET_COUNT 1"
      for group in $groups; do
        check mutant102_${level}_lane_group$group lane_group prove PASS lane_group_miter "$chparam" "$lane_group_share" \
          lane_group_${level}_$group -- $here/lane_group_miter.sv
      done
    done

    # 109: restore of cell 31 of slot 0 from cell 0, at 16 lanes
    check mutant109_fec16_sequencer restore prove PASS sequencer_restore "" none \
      sequencer_exposed_fec16 -- $here/restore_monitor.sv $here/sequencer_restore.sv
    check mutant109_fec16_window window prove PASS window_miter "" none \
      window_rtl window_mutant109 -- $here/restore_monitor.sv $here/window_miter.sv
    ;;

  bad)
    # Each check against an input that it must refuse, with a trace
    for patch in bad_centre_tap bad_restore; do
      variant $patch
    done
    unit sequencer_bad_centre_tap_fec16 fec_conv_sequencer mutant_sequencer 0 "$(level_params fec16)" \
      $build/src/bad_centre_tap/rtl/fec_conv_sequencer.sv
    unit window_bad_restore fec_conv_window mutant_window 1 "" $build/src/bad_restore/rtl/fec_conv_window.sv

    checks=$((checks + 1))
    if conv_untouched $here/mutant109.patch > /dev/null; then
      fail conv_untouched "passes a patch of the window"
    else
      verdict PASS conv_untouched none 0 "refuses a patch of the window"
    fi
    check bad_centre_tap_fec16_sequencer sequencer trace FAIL sequencer_miter \
      "-set LANES 16 -set GROUPS 4 -set OFFSET_COUNT 1" "$sequencer_share" \
      sequencer_rtl_fec16 sequencer_bad_centre_tap_fec16 -- $here/sequencer_miter.sv
    check free_centre_tap_fec16_lane_group lane_group trace FAIL lane_group_miter \
      "-set OFFSET_COUNT 1 -set FREE_CENTRE_TAP 1" "$lane_group_share" \
      lane_group_fec16_3 -- $here/lane_group_miter.sv
    check mutant109_fec_sequencer restore trace FAIL sequencer_restore "-set HELPERS 0" none \
      sequencer_exposed_fec -- $here/restore_monitor.sv $here/sequencer_restore.sv
    check bad_restore_window window trace FAIL window_miter "-set HELPERS 0" none \
      window_rtl window_bad_restore -- $here/restore_monitor.sv $here/window_miter.sv
    ;;

  *)
    echo "usage: run.sh [proofs|bad]"
    exit 2
    ;;
esac

echo "mutant checks ($mode): $checks checks, $failed failed, $(($(date +%s) - started)) s" | tee -a $log
[ $failed -eq 0 ]
