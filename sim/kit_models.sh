#!/bin/sh
# =============================================================================
# kit_models.sh : ASAP7 cell models for gate simulation
# =============================================================================

set -e

models=$1/platforms/asap7/verilog/stdcell
output=$2
work=$output.work

# Cells without their UDPs, which four of the files repeat
rm -f "$work"
for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    file=$models/asap7sc7p5t_$name.v
    test -r "$file"
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" >> "$work"
done
cat "$models/empty.v" >> "$work"

# Flop and latch outputs get 20 ps in this copy. With no delay, the order of
# events within one time step would decide whether a flop behind a clock gate
# or clock buffers takes its neighbour's old or new value.
sed -i 's/buf (Q\(N\{0,1\}\), int_fwire_IQ\(N\{0,1\}\));/buf #(0.02) (Q\1, int_fwire_IQ\2);/' "$work"
test "$(grep -c 'buf #(0.02) (Q' "$work")" -gt 0

# UDPs once, then one copy of the cells for each Vt. The kit models RVT only,
# and the LVT and SLVT cells have the same function.
awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
    "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$output"
for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$work" >> "$output"
done
rm -f "$work"
