#!/bin/bash
# Cell count of kf_accum at one setting of COLUMNS: synthesis of a copy of
# the RTL with the sizing parameter changed, as for the sizing record
set -euo pipefail
columns=$1
out=${2:-build/columns/c$columns}
platform=$FLOW_HOME/platforms/asap7
unpacked=build/flow/platform

rm -rf "$out"
mkdir -p "$out/rtl" "$out/reports"
cp rtl/*.sv "$out/rtl/"
sed -i "s/localparam int COLUMNS = [0-9]*;/localparam int COLUMNS = $columns;/" "$out/rtl/kf_pkg.sv"
grep -q "COLUMNS = $columns;" "$out/rtl/kf_pkg.sv"

liberty=""
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    test -f "$unpacked/asap7sc7p5t_$name.lib" || gunzip -c "$platform/lib/NLDM/asap7sc7p5t_$name.lib.gz" > "$unpacked/asap7sc7p5t_$name.lib"
    liberty="$liberty $unpacked/asap7sc7p5t_$name.lib"
  done
  liberty="$liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done

sources="$out/rtl/kf_pkg.sv $(ls $out/rtl/*.sv | grep -v -e /kf_pkg.sv -e /kf_pair -e /ankaa_kf.sv)"
SYNTH_TOP=kf_accum SYNTH_NETLIST=$out/synth.v SYNTH_REPORTS=$out/reports SYNTH_THREADS=4 \
SYNTH_SDC=constraints/kf_accum.func.sdc SYNTH_SOURCES="$sources" \
SYNTH_LIBERTY="$liberty" SYNTH_MACRO_LIBERTY="$platform/lib/NLDM/fakeregfile_64x64.lib" \
SYNTH_BLACKBOXES="" SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*" \
gatesyn tools/synth.tcl > "$out/synth.log" 2>&1

cells=$(awk '$1 == "cells" {print $2}' "$out/reports/results.rpt")
registers=$(awk '$1 == "registers" {print $2}' "$out/reports/results.rpt")
test -n "$cells" -a -n "$registers"
echo "COLUMNS $columns cells $cells registers $registers"
