#!/bin/bash
# ----------------------------------------------------------------------------
# eqcheck.sh    Prove a bta netlist equal to the RTL with eqcheck
# ----------------------------------------------------------------------------
# tools/eqcheck.sh NETLIST STAGES FILE_LIST RUN_DIR WALL_SECONDS LIBERTY...
set -euo pipefail

if [ $# -lt 6 ]; then
    echo "usage: tools/eqcheck.sh NETLIST STAGES FILE_LIST RUN_DIR WALL_SECONDS LIBERTY..." >&2
    exit 4
fi
netlist=$1
stages=$2
file_list=$3
run_dir=$4
wall=$5
shift 5
libraries=("$@")

for input in "$netlist" "$file_list" "${libraries[@]}"; do
    if [ ! -f "$input" ]; then
        echo "eqcheck: missing input $input" >&2
        exit 4
    fi
done
if [ ! -f "$stages/hints.lec" ]; then
    echo "eqcheck: $stages holds no synthesis stages" >&2
    exit 4
fi

# ============================================================================
# Inputs
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with every input copied one level below.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
real_dir=$(readlink -f "$run_dir")
cp -r "$stages" "$real_dir/in/stages"

# Tap, fill and decap cells have no function and no Liberty view. Once the
# chains are stitched, scan_out carries them in the netlist while the RTL ties
# it low, so the port leaves both designs.
prepare=(--cell 'TAPCELL*' --cell 'FILLER*' --cell 'DECAP*')
remove=()
if grep -q 'SDFH[a-z0-9]*_ASAP7' "$netlist"; then
    prepare+=(--port scan_out)
    remove=(--remove-port scan_out)
fi
python3 tools/prepare_netlist.py bta "$netlist" "$real_dir/in/netlist.v" "${prepare[@]}"

lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done
gatesyn ref --top bta "${lib_words[@]}" \
    --blackbox fakeram7_64x256 --blackbox fakeram_256x64 \
    "${remove[@]}" --threads 4 \
    --findings "$real_dir/in/ref.findings" \
    -o "$real_dir/in/ref.v" -f "$file_list" > "$real_dir/ref.log" 2>&1 || {
    cat "$real_dir/ref.log" >&2
    echo "eqcheck: the reference could not be written" >&2
    exit 4
}

# ============================================================================
# Job
# ============================================================================

# Open values of the RTL (x, undriven nets, full or parallel case) may take any
# value in the netlist. They are listed here so that each one is read.
golden_x=free
open_values=$(awk '$1 ~ /^(x|undriven|full_case|parallel_case)$/' "$real_dir/in/ref.findings")
if [ -n "$open_values" ]; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves these values open, golden_x is dont_care:"
    echo "$open_values" | sed 's/^/    /'
fi

liberty=$(printf "'%s', " "${libraries[@]}")
liberty=${liberty%, }
sed -e "s|@LIBERTY@|$liberty|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@WALL@|$wall|" \
    tools/eqcheck.yaml > "$real_dir/job.yaml"

# ============================================================================
# Proof
# ============================================================================

start=$(date +%s)
status=0
(cd "$real_dir" && eqcheck --config job.yaml) > "$real_dir/eqcheck.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -F 'Verdict' "$real_dir/eqcheck.out" || true
if [ "$status" -eq 0 ]; then
    echo "eqcheck: PASS, $netlist equals the RTL ($seconds s, exit 0)"
else
    echo "eqcheck: FAIL, exit $status after $seconds s; see $real_dir/eqcheck.out" >&2
fi
exit "$status"
