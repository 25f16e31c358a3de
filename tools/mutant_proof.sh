#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : equivalence proof of one mutant against the RTL
# ============================================================================
# Usage: tools/mutant_proof.sh NAME LEVEL FOLDER
#
# The mutant is tests/cases/mutants/NAME.patch, applied to a copy of rtl/.
# With OVERLAY=rtl_b the copy takes revision B's files in their place first,
# and SDC_LEVEL names the constraints (nts_lane_b), so that the mutant is
# proved against revision B's RTL.
# eqcheck compares a netlist against a reference of word cells, never two
# references, so the mutant is synthesized and two proofs are run from reset:
# the original RTL against the mutant's netlist, and the mutant's RTL against
# the same netlist. Together they prove the mutant equal to the RTL.

set -u

name=$1
level=$2
folder=$3
threads=${THREADS:-4}
wall=${PROOF_WALL:-1800}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
overlay=${OVERLAY:-}
sdc_level=${SDC_LEVEL:-$level}
rm -rf "$folder"
mkdir -p "$folder/source" "$folder/rtl/inputs" "$folder/mutant/inputs"
original=rtl
if [ -n "$overlay" ]; then
    original="$folder/original/rtl"
    mkdir -p "$original"
    cp -r rtl/. "$original/"
    cp "$overlay"/*.sv "$original/" || { echo "proof $name: no sources in $overlay"; exit 1; }
fi
cp -r "$original" "$folder/source/rtl"
patch -p1 -s -d "$folder/source" < "tests/cases/mutants/$name.patch" || {
    echo "proof $name: the patch does not apply"; exit 1; }
if diff -rq "$original" "$folder/source/rtl" > /dev/null; then
    echo "proof $name: the patch changes nothing"; exit 1
fi

if [ "$level" = nts_lane ]; then
    sources="rtl/nts_pkg.sv $(cd rtl && ls nts_lane*.sv | sed 's|^|rtl/|' | tr '\n' ' ')"
    sources="$sources rtl/nts_sram_latent.sv rtl/nts_sram_weight.sv rtl/nts_clock_gate.sv"
    clocks="['clk']"
    resets="{rst_n: 0}"
    more_keys=""
else
    sources="rtl/nts_pkg.sv $(cd rtl && ls nts*.sv | grep -v '^nts_pkg.sv$' | sed 's|^|rtl/|' | tr '\n' ' ')"
    clocks="['clk', 's_axi_aclk']"
    resets="{rst_n: 0, s_axi_aresetn: 0}"
    more_keys="control_rule: off"
fi
mutant_sources=$(for file in $sources; do printf '%s ' "$folder/source/$file"; done)
if [ -n "$overlay" ]; then
    sources=$(for file in $sources; do printf '%s ' "$original/${file#rtl/}"; done)
fi
models="sim/fakeram7_256x32.sv sim/fakeram_256x128.sv"

# ----------------------------------------------------------------------------
# Synthesis of the mutant
# ----------------------------------------------------------------------------
SYNTH_TOP=$level SYNTH_SOURCES="$mutant_sources" SYNTH_DEFINES="" SYNTH_BLACKBOXES="" \
    SYNTH_EXTRA_LIBS="" SYNTH_SDC=constraints/${sdc_level}_func.sdc \
    SYNTH_NETLIST="$folder/mutant/inputs/netlist.v" SYNTH_REPORTS="$folder/synth" \
    THREADS=$threads gatesyn tools/synth.tcl > "$folder/synth.log" 2>&1 || {
    tail -20 "$folder/synth.log"; echo "proof $name: synthesis failed"; exit 1; }
cp "$folder/mutant/inputs/netlist.v" "$folder/rtl/inputs/netlist.v"

# ----------------------------------------------------------------------------
# References of the RTL and of the mutant
# ----------------------------------------------------------------------------
write_reference() {
    gatesyn ref --top "$level" --names verilog --ignore-assertions --threads "$threads" \
        --lib "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
        --blackbox fakeram7_256x32 --blackbox fakeram_256x128 \
        --findings "$1/inputs/reference.findings" -o "$1/inputs/reference.v" \
        $2 $models > "$1/reference.log" 2>&1 || {
        tail -20 "$1/reference.log"; echo "proof $name: no reference in $1"; exit 1; }
}
write_reference "$folder/rtl" "$sources"
write_reference "$folder/mutant" "$mutant_sources"

# The synthesis stages name the SRAMs without defining them, and eqcheck then
# leaves the whole ladder of stages out, so each stage gets the box modules.
for side in rtl mutant; do
    cp -r "$folder/synth/stages" "$folder/$side/inputs/stages"
    for stage in "$folder/$side/inputs/stages"/*.v; do
        cat "$folder/$side/inputs/reference.v.boxes" >> "$stage"
    done
done

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
status=0
for side in rtl mutant; do
    sed -e "s|@LIBS@|$libs|g" -e "s|@THREADS@|$threads|g" -e "s|@WALL@|$wall|g" \
        -e "s|@TOP@|$level|g" -e "s|@CLOCKS@|$clocks|g" -e "s|@RESETS@|$resets|g" \
        -e "s|@MORE@|$more_keys|g" tools/eqcheck_mutant.yaml > "$folder/$side/job.yaml"
    (cd "$folder/$side" && timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1)
    result=$?
    verdict=$(grep -h "Verdict:" "$folder/$side/run.log" | tail -1 | sed 's/.*\] //')
    echo "proof $name, $side against the netlist: ${verdict:-no verdict (exit $result)}"
    [ $result -eq 0 ] || status=1
done
exit $status
