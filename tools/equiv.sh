#!/bin/sh
set -eu

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=""
for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)"
    done
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram_32x46.lib"

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# and its inputs lie one folder below.
root=$(pwd)
work=$(readlink -f build)/$DESIGN/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
box_args=""
for box in ${BLACKBOXES:-}; do box_args="$box_args --blackbox $box"; done

# Reference: the RTL without its scan outputs, which stitching rewires.
gatesyn ref --top "$DESIGN" $lib_args $box_args --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES
touch "$work/in/ref.v.boxes"

# Candidate: a copy of the netlist with the scan outputs turned into plain wires.
python3 - "$NETLIST" "$work/in/net.v" "$DESIGN" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
header_end = text.index(");", start.end())
header = re.sub(r"\bscan_out\b\s*,?\s*", "", text[start.end():header_end]).rstrip().rstrip(",")
body = re.sub(r"^(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
              text[header_end:], count=1, flags=re.M)
open(target, "w").write(text[:start.end()] + header + body)
PYTHON

cp -r "$root/build/$DESIGN/synth_stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    printf "liberty_files: ["
    sep=""
    for lib in $libs; do printf "%s'%s'" "$sep" "$lib"; sep=", "; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
