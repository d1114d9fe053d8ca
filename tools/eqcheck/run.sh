#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------
#
# run.sh NETLIST WORK_DIR STAGES_DIR|- RTL_FILES..

set -eu

netlist=$1
work=$2
stages=$3
shift 3

top=${EQCHECK_TOP:-csb_port}
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL_S:-3600}
here=$(cd "$(dirname "$0")" && pwd -P)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Libraries of every threshold that layout may use, and the macros
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
done
for macro in fakeram_256x128 fakeram7_128x64 fakeregfile_64x64; do
  libs="$libs $lib_dir/$macro.lib"
done

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log"

# Reference without the scan outputs, which only layout drives
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$top" $lib_flags --threads "$threads" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# Netlist copy without the scan outputs
python3 "$here/strip_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out

# An x of the RTL may take any value only where the findings show one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

hints=""
if [ "$stages" != "-" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi

liberty=$(printf "'%s', " $libs | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
