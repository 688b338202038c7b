#!/usr/bin/env bash
# usage: tools/equivalence.sh WORK_DIR NETLIST HINTS_DIR RTL...
# NETLIST is a Verilog netlist or a layout database (.odb), which is written out as Verilog first.
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 WORK_DIR NETLIST HINTS_DIR RTL..." >&2
    exit 4
fi
repo=$(cd "$(dirname "$0")/.." && pwd -P)
work=$(realpath -m "$1")
design=$(realpath "$2")
hints=$(realpath "$3")
shift 3
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done

top=${TOP:-baguio_ldpc}
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1800}
router=${OPENROAD_EXE:-laypnr}

# eqcheck refuses paths through symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# libraries as synthesis reads them
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libraries=()
for vt in LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_2048x39.lib")

# reference without the scan outputs, which the layout drives and the RTL ties low
gatesyn ref --top "$top" --threads "$threads" \
    $(printf -- '--lib %s ' "${libraries[@]}") \
    --remove-port scan_out \
    --findings in/findings.txt \
    -o in/ref.v "${sources[@]}" >ref.log 2>&1 \
    || { tail -20 ref.log; exit 4; }

# netlist copy without the scan outputs
case "$design" in
    *.odb)
        ODB=$design NETLIST=$work/layout.v "$router" -exit -no_init \
            "$repo/scripts/write_layout_netlist.tcl" >write_netlist.log 2>&1 \
            || { tail -20 write_netlist.log; exit 5; }
        netlist=$work/layout.v
        ;;
    *)
        netlist=$design
        ;;
esac
python3 "$repo/scripts/remove_ports.py" "$netlist" in/netlist.v scan_out || exit 3

# hard links where the file system allows, a copy elsewhere
cp -rl "$hints" in/hints 2>/dev/null || { rm -rf in/hints; cp -r "$hints" in/hints; }

# An x in the reference (a read past the end of a table) lets synthesis pick any value,
# so such findings need dont_care. The pass line then names it.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
    golden_x=dont_care
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$repo/tools/equivalence.yaml.in" >job.yaml

# every key that the hints ask for must already be in the job
missing=0
while read -r key; do
    if ! grep -qxF "$key" job.yaml; then
        echo "the hints need '$key', which job.yaml lacks" >&2
        missing=1
    fi
done < <(sed -n 's/^# the job needs //p' in/hints/hints.lec)
[ "$missing" -eq 0 ] || exit 4

{
    echo "reference: ${sources[*]}"
    echo "netlist:   $design"
    echo "hints:     $hints"
} >inputs.txt

# only exit 0 is a proof; 1 is a difference, 2 no answer within the budget
status=0
/usr/bin/time -f 'wall %e s, peak %M kB' -o time.txt \
    eqcheck --config job.yaml >eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
cat time.txt
echo "eqcheck exit $status in $work"
exit "$status"
