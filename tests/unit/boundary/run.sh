#!/bin/sh
# ==========================================================================
# run.sh    Build and run the boundary unit testbench
# ==========================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/boundary}
seed=${SEED:-1}

# Clock gate cell model from the ASAP7 kit
cells=${FLOW_HOME:?set FLOW_HOME to the flow directory}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"

# Little C++ optimization: the build dominates the run time
verilator --binary --timing -j 2 --build-jobs 2 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --output-split 4000 --timescale 1ns/1ps \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module tb_boundary \
    --Mdir "$build/obj" -o tb_boundary \
    -F "$here/files.f" "$cells" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/tb_boundary" +seed="$seed"
