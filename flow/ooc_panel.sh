#!/usr/bin/env bash
# usage: flow/ooc_panel.sh SEED OUTDIR
set -euo pipefail
seed=$1 out=$2
mkdir -p "$out/src"

# The serializers and output delay cells need their pins and the edge clock
# tree, so a copy of the sources takes fabric stand-ins for them. The
# serializer stand-in registers its parallel inputs on SCLK (pnl_clk), where
# ODDR71B loads them, so the link words stay timed endpoints.
primitives='ODDR71B|DELAYF|ECLKSYNCB|ECLKBRIDGECS|CLKDIVF'
cp rtl/panel/*.v rtl/common/*.v rtl/host/commit_receiver.v "$out/src/"
sed -E -i "s/\b($primitives)\b/ooc_\1/g" "$out/src/lvds_tx.v"
if grep -E -n "\b($primitives)\b" "$out/src"/*.v; then
    echo "ooc_panel: an I/O or clock primitive is left in the copy" >&2
    exit 1
fi
for stub in ODDR71B DELAYF; do
    grep -q "ooc_$stub" "$out/src/lvds_tx.v" || {
        echo "ooc_panel: no ooc_$stub in the copy" >&2
        exit 1
    }
done

cat > "$out/src/ooc_stubs.v" <<'EOF'
module ooc_ODDR71B (
    input wire D0, input wire D1, input wire D2, input wire D3, input wire D4, input wire D5, input wire D6,
    input wire SCLK, input wire ECLK, input wire RST, output wire Q);
    reg [6:0] word = 7'd0;
    always @(posedge SCLK)
        word <= {D6, D5, D4, D3, D2, D1, D0};
    assign Q = ^word ^ RST;
endmodule

module ooc_DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (
    input wire A, input wire LOADN, input wire MOVE, input wire DIRECTION, output wire Z, output wire CFLAG);
    assign Z = A ^ (LOADN & (MOVE | DIRECTION));
    assign CFLAG = 1'b0;
endmodule
EOF

# osc_sys clocks the power sequencer, 25 MHz a third up
bash flow/ooc.sh panel_out pnl_clk=80,core_clk=100,osc_sys=33.33 "$seed" "$out" "$out"/src/*.v
