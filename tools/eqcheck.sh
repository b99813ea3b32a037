#!/bin/bash
# usage: tools/eqcheck.sh JOB_DIR NETLIST HINTS_DIR, with TOP, RTL_FILES, LIBS, PARAMETERS, THREADS and BUDGET set
set -euo pipefail

job_dir=$1
netlist=$2
hints=$3
root=$(pwd)

# eqcheck refuses paths through links, so the job runs in the real folder
rm -rf "$job_dir"
mkdir -p "$job_dir/in"
job_dir=$(readlink -f "$job_dir")

# reference without the scan outputs, which the rtl ties low
parameter_words=()
for assignment in $PARAMETERS; do
  parameter_words+=(-G "$assignment")
done
library_words=()
job_libraries=()
for library in $LIBS; do
  cp "$library" "$job_dir/in/"
  library_words+=(--lib "$library")
  job_libraries+=("'in/$(basename "$library")'")
done
gatesyn ref --top "$TOP" "${parameter_words[@]}" "${library_words[@]}" --remove-port scan_out \
  --findings "$job_dir/in/reference.findings" -o "$job_dir/in/reference.v" $RTL_FILES \
  > "$job_dir/reference.log" 2>&1 || { tail -20 "$job_dir/reference.log"; exit 1; }

# netlist copy with scan_out turned into an inner net
tclsh "$root/tools/inner_port.tcl" "$netlist" "$TOP" scan_out "$job_dir/in/netlist.v"
cp -r "$hints" "$job_dir/in/hints"

libraries=$(IFS=,; echo "${job_libraries[*]}")
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libraries|" -e "s|@BUDGET@|$BUDGET|" -e "s|@THREADS@|$THREADS|" \
  "$root/tools/eqcheck_job.yaml" > "$job_dir/job.yaml"

# only exit 0 is a proof
cd "$job_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence not proved (exit $status), see $job_dir/run.log"
  exit 1
fi
