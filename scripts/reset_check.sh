#!/usr/bin/env bash
# ============================================================================
# reset_check.sh : four-state reset simulation in Icarus Verilog
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

level=""
source_dir=.
netlist=""
case_file=""
out=build/reset-check

while [ $# -gt 0 ]; do
    case $1 in
        --src)     source_dir=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --case)    case_file=$2; shift 2 ;;
        --out)     out=$2; shift 2 ;;
        d2d_link|d2d_top) level=$1; shift ;;
        *)
            echo "usage: $0 d2d_link|d2d_top [--src DIR] [--netlist FILE.v|FILE.odb] [--case tests/cases/reset_NAME.sv] [--out DIR]" >&2
            exit 2 ;;
    esac
done

fail() {
    echo "ERROR reset_check: $*"
    echo "RESET CHECK FAIL"
    exit 1
}

[ -n "$level" ] || fail "no level given (d2d_link or d2d_top)"
[ -d "$source_dir" ] || fail "missing source folder $source_dir"
design=$source_dir/designs/$level.json
[ -f "$design" ] || fail "missing $design"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
command -v iverilog > /dev/null || fail "iverilog not found"

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

if [ -n "$netlist" ]; then
    [ "$level" = d2d_link ] || fail "a netlist run exists for d2d_link only"
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    run=$level-netlist
elif [ -n "$case_file" ]; then
    [ -f "$case_file" ] || fail "missing case $case_file"
    run=$level-case-$(basename "$case_file" .sv)
else
    run=$level-rtl
fi
run_dir=$out/$run
rm -rf "$run_dir"
mkdir -p "$run_dir/rtl" "$run_dir/cells"
echo "reset_check: $run from ${netlist:-$design}"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("macros", [])))' "$design")
[ ${#files[@]} -gt 0 ] && [ -n "${files[0]}" ] || fail "no RTL files in $design"

# SRAM models; a macro that is a module of the RTL list needs none
models=()
for macro in "${macros[@]}"; do
    [ -n "$macro" ] || continue
    if [ -f "$source_dir/rtl/macros/$macro.sv" ]; then
        models+=("$source_dir/rtl/macros/$macro.sv")
    elif ! printf '%s\n' "${files[@]}" | grep -qx "rtl/$macro.sv"; then
        fail "no model of macro $macro in $source_dir/rtl/macros"
    fi
done

if [ -n "$case_file" ]; then
    target=rtl/$(basename "$case_file" | sed 's/^reset_//')
    swapped=0
    for i in "${!files[@]}"; do
        if [ "${files[$i]}" = "$target" ]; then
            files[$i]=$case_file
            swapped=1
        fi
    done
    [ $swapped = 1 ] || fail "$case_file replaces no file of $design ($target)"
    echo "reset_check: $target replaced by $case_file"
fi

# The lists name files within the source folder, and a case is named from
# the repository.
for i in "${!files[@]}"; do
    [ "${files[$i]}" = "$case_file" ] || files[$i]=$source_dir/${files[$i]}
done

# Icarus 13 cannot take a variable index into a packed array of packed
# arrays, neither as an lvalue (stage1_partial_q[b][g]) nor in a parameter
# (CRC_MASKS[b][...], "packed array parameters are not supported yet"). The
# CRC files are rewritten in the run folder to an unpacked array and a flat
# parameter of the same bits.
for i in "${!files[@]}"; do
    file=${files[$i]}
    case $(basename "$file") in
        d2d_pkg.sv)
            sed 's/localparam crc_masks_t CRC_MASKS = crc16_masks();/localparam logic [16*CRC_SPAN-1:0] CRC_MASKS = crc16_masks();/' \
                "$file" > "$run_dir/rtl/d2d_pkg.sv" ;;
        d2d_rx_crc.sv|d2d_tx_crc.sv)
            sed -e 's/logic \[15:0\]\[GROUPS-1:0\] stage1_partial_q;/logic [GROUPS-1:0] stage1_partial_q [16];/' \
                -e 's/CRC_MASKS\[b\]\[g\*GROUP_BITS +: GROUP_BITS\]/CRC_MASKS[b*CRC_SPAN + g*GROUP_BITS +: GROUP_BITS]/' \
                "$file" > "$run_dir/rtl/$(basename "$file")" ;;
        *)
            continue ;;
    esac
    if ! cmp -s "$file" "$run_dir/rtl/$(basename "$file")"; then
        echo "reset_check: Icarus rewrite of $file"
        diff "$file" "$run_dir/rtl/$(basename "$file")" | sed 's/^/    /' || true
    fi
    files[$i]=$run_dir/rtl/$(basename "$file")
done

# The platform models the RVT cells only, and empty.v the physical cells of a
# placed netlist. The LVT and SLVT copies differ in the suffix of their names.
cell_models=()
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v "$platform"/verilog/stdcell/empty.v; do
    [ -f "$model" ] || fail "no cell models in $platform/verilog/stdcell"
    name=$(basename "$model" .v)
    cell_models+=("$model")
    for flavor in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$run_dir/cells/${name}_$flavor.v"
        cell_models+=("$run_dir/cells/${name}_$flavor.v")
    done
done

# A placed or routed database is written out as Verilog first
if [ -n "$netlist" ] && [ "${netlist##*.}" = odb ]; then
    command -v openroad > /dev/null || fail "openroad not found"
    cat > "$run_dir/write_netlist.tcl" <<EOF
read_db $netlist
write_verilog $run_dir/netlist.v
EOF
    openroad -threads 1 -exit -no_init -no_splash "$run_dir/write_netlist.tcl" > "$run_dir/write_netlist.log" 2>&1 \
        || fail "openroad could not write $netlist as Verilog, see $run_dir/write_netlist.log"
    [ -s "$run_dir/netlist.v" ] || fail "no netlist written from $netlist"
    netlist=$run_dir/netlist.v
fi

if [ -n "$netlist" ]; then
    sources=("$netlist")
else
    sources=("${files[@]}")
fi
bench_dir=$source_dir/tb/reset_check
bench=$bench_dir/reset_check_${level#d2d_}_tb.sv
[ -f "$bench" ] || fail "missing bench $bench"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

start=$(date +%s)

if ! iverilog -g2012 -I "$bench_dir" -s "reset_check_${level#d2d_}_tb" -o "$run_dir/sim.vvp" \
        "$bench" "${sources[@]}" "${models[@]}" "${cell_models[@]}" > "$run_dir/compile.log" 2>&1; then
    sed 's/^/    /' "$run_dir/compile.log" | head -40
    fail "compile of $run failed, see $run_dir/compile.log"
fi

# The cell models' specify blocks, which Icarus skips without timing, give
# the only message allowed.
if grep -v -e '/asap7sc7p5t_[A-Z]*_RVT_TT_[0-9_A-Z]*\.v:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported\.$' \
        "$run_dir/compile.log" \
        > "$run_dir/compile_other.log"; then
    sed 's/^/    /' "$run_dir/compile_other.log" | head -40
    fail "compile of $run gave messages, see $run_dir/compile.log"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

status=0
timeout 1200 vvp -n "$run_dir/sim.vvp" > "$run_dir/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

cat "$run_dir/sim.log"
echo "reset_check: $run took $seconds s, log in $run_dir/sim.log"

[ $status = 0 ] || fail "simulation of $run ended with status $status"
grep -q '^ERROR' "$run_dir/sim.log" && fail "$run: outputs failed the reset check"
grep -q '^RESET CHECK PASS' "$run_dir/sim.log" || fail "$run ended without a verdict"
echo "RESET CHECK PASS: $run"
