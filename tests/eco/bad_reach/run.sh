#!/bin/bash
# ============================================================================
# run.sh : spare-cell patch refused for lack of spares in reach
# ============================================================================
# usage: tests/eco/bad_reach/run.sh [WORK_DIR]
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=${1:-$(mktemp -d)}
mkdir -p "$WORK"
LIB=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
LEF=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ---------------------------------------------------------------- routed design
# Three scan registers and two gates, one spare cluster beside them with a
# NAND2 and an inverter, and one 140 um away with an XOR2 and a spare flop.
cat > "$WORK/final.v" <<'VERILOG'
module tiny (clk, scan_en, a, b, y);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;
 wire q1n;
 wire q2n;
 wire n1;
 wire n2;
 wire spare_c00_zero_0;
 wire spare_c01_zero_0;
 SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(a), .SE(scan_en), .SI(b), .QN(q1n));
 SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(b), .SE(scan_en), .SI(q1n), .QN(q2n));
 NAND2x1_ASAP7_75t_L g1 (.A(q1n), .B(q2n), .Y(n1));
 SDFHx1_ASAP7_75t_L r3 (.CLK(clk), .D(n1), .SE(scan_en), .SI(q2n), .QN(n2));
 INVx1_ASAP7_75t_L g2 (.A(n2), .Y(y));
 TIELOx1_ASAP7_75t_L spare_c00_tie_0 (.L(spare_c00_zero_0));
 NAND2x1_ASAP7_75t_L spare_c00_nand2_0 (.A(spare_c00_zero_0), .B(spare_c00_zero_0));
 INVx1_ASAP7_75t_L spare_c00_inv_0 (.A(spare_c00_zero_0));
 TIELOx1_ASAP7_75t_L spare_c01_tie_0 (.L(spare_c01_zero_0));
 XOR2x2_ASAP7_75t_L spare_c01_xor2_0 (.A(spare_c01_zero_0), .B(spare_c01_zero_0));
 SDFHx1_ASAP7_75t_L spare_c01_sdfh_0 (.CLK(clk), .D(spare_c01_zero_0), .SE(spare_c01_zero_0), .SI(spare_c01_zero_0));
endmodule
VERILOG

cat > "$WORK/final.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 11 ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 10044 10260 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 12042 10260 ) N ;
    - g1 NAND2x1_ASAP7_75t_L + PLACED ( 13986 10530 ) FS ;
    - r3 SDFHx1_ASAP7_75t_L + PLACED ( 15012 10260 ) N ;
    - g2 INVx1_ASAP7_75t_L + PLACED ( 17010 10260 ) N ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 20034 10260 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 20250 10260 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 20628 10260 ) N ;
    - spare_c01_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 150012 10260 ) N ;
    - spare_c01_xor2_0 XOR2x2_ASAP7_75t_L + PLACED ( 150228 10260 ) N ;
    - spare_c01_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 150012 10530 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 7000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( spare_c01_sdfh_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( r1 SE ) ( r2 SE ) ( r3 SE ) + USE SIGNAL ;
    - a ( PIN a ) ( r1 D ) + USE SIGNAL ;
    - b ( PIN b ) ( r2 D ) ( r1 SI ) + USE SIGNAL ;
    - y ( PIN y ) ( g2 Y ) + USE SIGNAL ;
    - q1n ( r1 QN ) ( g1 A ) ( r2 SI ) + USE SIGNAL ;
    - q2n ( r2 QN ) ( g1 B ) ( r3 SI ) + USE SIGNAL ;
    - n1 ( g1 Y ) ( r3 D ) + USE SIGNAL ;
    - n2 ( r3 QN ) ( g2 A ) + USE SIGNAL ;
    - spare_c00_zero_0 ( spare_c00_tie_0 L ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_inv_0 A ) + USE SIGNAL ;
    - spare_c01_zero_0 ( spare_c01_tie_0 L ) ( spare_c01_xor2_0 A ) ( spare_c01_xor2_0 B ) ( spare_c01_sdfh_0 D ) ( spare_c01_sdfh_0 SE ) ( spare_c01_sdfh_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
DEF

printf 'instance\tmaster\tfunction\tcluster\tx_um\ty_um\n' > "$WORK/spares.tsv"
cat >> "$WORK/spares.tsv" <<'SPARES'
spare_c00_tie_0	TIELOx1_ASAP7_75t_L	tielo	00	20.115	10.395
spare_c00_nand2_0	NAND2x1_ASAP7_75t_L	nand2	00	20.412	10.395
spare_c00_inv_0	INVx1_ASAP7_75t_L	inv	00	20.736	10.395
spare_c01_tie_0	TIELOx1_ASAP7_75t_L	tielo	01	150.093	10.395
spare_c01_xor2_0	XOR2x2_ASAP7_75t_L	xor2	01	150.525	10.395
spare_c01_sdfh_0	SDFHx1_ASAP7_75t_L	sdfh	01	150.687	10.665
SPARES

# ---------------------------------------------------------------- synthesized netlists
cat > "$WORK/synth.v" <<'VERILOG'
module tiny (clk, scan_en, a, b, y);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;
 wire q1n;
 wire q2n;
 wire n1;
 wire n2;
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(a), .QN(q1n));
 DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(b), .QN(q2n));
 NAND2x1_ASAP7_75t_L g1 (.A(q1n), .B(q2n), .Y(n1));
 DFFHQNx1_ASAP7_75t_L r3 (.CLK(clk), .D(n1), .QN(n2));
 INVx1_ASAP7_75t_L g2 (.A(n2), .Y(y));
endmodule
VERILOG

# r3 takes an XNOR, which only the far cluster has
sed -e 's/NAND2x1_ASAP7_75t_L g1/XNOR2x1_ASAP7_75t_L g1/' "$WORK/synth.v" > "$WORK/patched_gate.v"

# y comes from a new register, and the only spare flop is far
sed -e 's/ INVx1_ASAP7_75t_L g2 (.A(n2), .Y(y));/ DFFHQNx1_ASAP7_75t_L r4 (.CLK(clk), .D(a), .QN(q4n));\n INVx1_ASAP7_75t_L g2 (.A(q4n), .Y(y));/' \
    -e 's/ wire n2;/ wire n2;\n wire q4n;/' "$WORK/synth.v" > "$WORK/patched_flop.v"

# ---------------------------------------------------------------- cases
status=0
run_case() {
    local name=$1 patched=$2 expect=$3 pattern=$4
    shift 4
    python3 "$ROOT/scripts/eco_patch.py" --routed "$WORK/final.v" --def "$WORK/final.def" \
        --release "$WORK/synth.v" --patched "$WORK/$patched" --spares "$WORK/spares.tsv" \
        --lib "$LIB/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
        --lib "$LIB/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
        --lib "$LIB/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz" \
        --lef "$LEF" --out "$WORK/$name" "$@" > "$WORK/$name.log" 2>&1
    local code=$?
    local message
    message=$(tail -n 1 "$WORK/$name.log")
    if [ "$code" -eq "$expect" ] && grep -q -- "$pattern" "$WORK/$name.log" \
        && { [ "$expect" -eq 0 ] || [ ! -e "$WORK/$name/edits.tsv" ]; }; then
        echo "ok    $name: exit $code: $message"
    else
        echo "FAIL  $name: exit $code, expected $expect with '$pattern': $message"
        status=1
    fi
}

run_case gate_in_reach_25   patched_gate.v 1 "are free"
run_case flop_in_reach_25   patched_flop.v 1 "no free sdfh spare within 25 um"
run_case gate_in_reach_200  patched_gate.v 0 "edits in" --reach 200
run_case flop_in_reach_200  patched_flop.v 0 "edits in" --reach 200
exit $status
