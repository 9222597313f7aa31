#!/bin/sh
set -eu

out=$1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    test -f "$cells/asap7sc7p5t_$file.v" || { echo "FAIL models: $cells/asap7sc7p5t_$file.v is missing"; exit 1; }
done

# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their models are the RVT ones under the other names.
# In the sequential cells the timing section is dropped, with the gates that
# only feed its conditions, and the delayed copies of the inputs become the
# inputs themselves. Icarus runs no timing checks here, and those gates made
# the shift simulation about three times slower.
# Flop outputs get 10 ps of delay. With zero-delay cells, a flop behind a
# clock tree or a clock gate sees its clock some delta cycles late and would
# take the data that its neighbour has just launched.
for flavor in R L SL; do
    {
        for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
            cat "$cells/asap7sc7p5t_$file.v"
        done
        sed -E -e '/^\s*\/\/ Timing$/,/^\s*endspecify$/d' \
            -e '/^\s*wire (delayed_[A-Za-z0-9]+(, )?)+;$/d' \
            -e 's/delayed_//g' \
            -e 's/^(\s*)buf \((QN?),/\1buf #(0.01) (\2,/' \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        cat "$cells/empty.v"
    } | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" > "$out/asap7_$flavor.v"
done

grep -q 'buf #(0.01) (QN' "$out/asap7_R.v" || { echo "FAIL models: no flop output delay was inserted"; exit 1; }
