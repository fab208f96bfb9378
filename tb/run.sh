#!/bin/sh
# Usage: tb/run.sh TEST [PLUSARG...]
set -e
cd "$(dirname "$0")/.."
obj=build/tb/obj
sources="$(cat rtl/files.f) rtl/sram/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_L.v tb/osoyoos_me_tb.sv"

# Rebuild when any source is newer than the binary
if [ ! -x $obj/Vosoyoos_me_tb ] || [ -n "$(find $sources -newer $obj/Vosoyoos_me_tb | head -n 1)" ]; then
  verilator --binary --timing -j 2 -Wno-fatal --top-module osoyoos_me_tb -Mdir $obj $sources \
    > build/tb/build.log 2>&1 || { tail -n 40 build/tb/build.log; exit 1; }
fi

test=$1
shift
$obj/Vosoyoos_me_tb +test=$test "$@" +period_ns=0.8417
