#!/bin/bash
# usage: tools/eqcheck.sh JOB_DIR SYNTH_NETLIST LAST_NETLIST HINTS_DIR, with TOP, RTL_FILES, LIBS,
# PARAMETERS, THREADS and BUDGET set, and STEPS (rtl layout by default)
set -euo pipefail

job_dir=$1
synth_netlist=$2
last_netlist=$3
hints=$4
steps=${STEPS:-rtl layout}
root=$(pwd)

# eqcheck refuses paths through links, so each job runs in the real folder
rm -rf "$job_dir"
mkdir -p "$job_dir"
job_dir=$(readlink -f "$job_dir")

library_words=()
job_libraries=()
for library in $LIBS; do
  library_words+=(--lib "$library")
  job_libraries+=("'in/$(basename "$library")'")
done
libraries=$(IFS=,; echo "${job_libraries[*]}")

# $1 step, $2 template; the step's inputs are in its folder already
run_job() {
  local step_dir=$job_dir/$1
  for library in $LIBS; do
    cp "$library" "$step_dir/in/"
  done
  sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libraries|" -e "s|@BUDGET@|$BUDGET|" -e "s|@THREADS@|$THREADS|" \
    "$root/$2" > "$step_dir/job.yaml"

  # only exit 0 is a proof
  local status=0
  (cd "$step_dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  tail -1 "$step_dir/run.log"
  if [ "$status" -ne 0 ]; then
    echo "$1: equivalence not proved (exit $status), see $step_dir/run.log"
    echo "$status" > "$step_dir/status"
    exit 1
  fi
  echo "$1: proved"
}

for step in $steps; do
  case $step in
    rtl)
      # the rtl against the synthesized netlist, guided by synthesis's stages
      mkdir -p "$job_dir/rtl/in"
      parameter_words=()
      for assignment in $PARAMETERS; do
        parameter_words+=(-G "$assignment")
      done
      gatesyn ref --top "$TOP" "${parameter_words[@]}" "${library_words[@]}" --remove-port scan_out \
        --findings "$job_dir/rtl/in/reference.findings" -o "$job_dir/rtl/in/reference.v" $RTL_FILES \
        > "$job_dir/rtl/reference.log" 2>&1 || { tail -20 "$job_dir/rtl/reference.log"; exit 1; }
      tclsh "$root/tools/inner_port.tcl" "$synth_netlist" "$TOP" scan_out "$job_dir/rtl/in/netlist.v"
      cp -r "$hints" "$job_dir/rtl/in/hints"
      run_job rtl tools/eqcheck_job.yaml
      ;;
    layout)
      # the synthesized netlist against the layout's, register by register
      if [ "$(readlink -f "$last_netlist")" = "$(readlink -f "$synth_netlist")" ]; then
        echo "layout: the last netlist is the synthesized one"
        continue
      fi
      mkdir -p "$job_dir/layout/in"
      tclsh "$root/tools/inner_port.tcl" "$synth_netlist" "$TOP" scan_out "$job_dir/layout/in/synth.v"
      tclsh "$root/tools/inner_port.tcl" "$last_netlist" "$TOP" scan_out "$job_dir/layout/in/netlist.v"
      run_job layout tools/eqcheck_layout_job.yaml
      ;;
    *)
      echo "unknown step $step"
      exit 1
      ;;
  esac
done
