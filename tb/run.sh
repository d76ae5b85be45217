#!/bin/sh
# usage: tb/run.sh +test=NAME [+seed=N] [more plusargs]
set -e
cd "$(dirname "$0")/.."

build=${TB_BUILD:-/var/cache/ppc_rx/build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
binary=$build/obj/Vppc_rx_tb

rtl=$(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' rtl/files.f)
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
sources="tb/ppc_rx_tb.sv $rtl"

# BUILD WHEN A SOURCE IS NEWER
stale=no
[ -x "$binary" ] || stale=yes
for file in $sources rtl/files.f; do
  [ "$file" -nt "$binary" ] && stale=yes
done
if [ $stale = yes ]; then
  mkdir -p "$build"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module ppc_rx_tb -j 2 -Mdir "$build/obj" -o Vppc_rx_tb \
    $sources $models > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
fi

# RUN FROM THE REPOSITORY ROOT
exec "$binary" "$@"
