#!/bin/sh
# eqcheck job for a scan-stitched netlist against the RTL
# usage: tools/eqcheck_job.sh JOB_DIR NETLIST STAGES_DIR RTL_FILES...
set -eu
job_dir=$1
netlist=$2
stages=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder, so they go one folder below the real one
mkdir -p "$job_dir"
job_dir=$(realpath "$job_dir")
rm -rf "$job_dir/in"
mkdir -p "$job_dir/in"

lib_flags=""
lib_list=""
for lib in $LIB_SS $MACRO_LIBS; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Reference: the RTL with scan_out taken off, since it reads 0 there and carries the chains in the netlist
gatesyn ref --top "$DESIGN_TOP" -G "LANES=$LANES" $lib_flags --remove-port scan_out \
    --findings "$job_dir/in/findings.txt" -o "$job_dir/in/ref.v" "$@"

# Netlist: scan_out becomes a wire, so the chains stay but are not compared
perl -0pe 's/(module\s+\w+\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$1/s;
           s/^(\s*)output\s+(\[\d+:0\]\s+)?scan_out;/$1wire $2scan_out;/m' \
    "$netlist" > "$job_dir/in/net.v"
if grep -q "output.*scan_out" "$job_dir/in/net.v"; then
    echo "scan_out is still a port of the netlist copy" >&2
    exit 1
fi

cp -r "$stages" "$job_dir/in/stages"

# An x of the reference may take any value only where the findings say the RTL leaves one
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case)\b" "$job_dir/in/findings.txt"; then
    golden_x=dont_care
fi

sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBS@|$lib_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$THREADS|" tools/eqcheck.yaml.in > "$job_dir/job.yaml"
echo "job written to $job_dir/job.yaml (golden_x: $golden_x)"
