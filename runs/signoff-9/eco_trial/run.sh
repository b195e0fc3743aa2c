#!/bin/bash
# Run signoff-9, ECO antenna trial. run.sh SCRIPT LOGNAME: one openroad session of the ECO trial on 8 threads, with the environment of make
cd /var/cache/t19/clone
source /var/cache/t19/env.sh
export THREADS=8 SRAM_LIB=build/scc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib SRAM_LEF=build/scc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef REPORT_DIR=/var/cache/t19/reports IN_DB=build/scc/6_final.odb BASE_NETLIST=build/scc/1_synth.v ECO_NETLIST=build/scc_eco/1_synth.v BASE_CHAINS_REPORT=build/scc/reports/scan_chains.txt OUT_DB=/var/cache/t19/unused.odb FINAL_DEF=/var/cache/t19/u.def FINAL_NETLIST=/var/cache/t19/u.v FINAL_POWER_NETLIST=/var/cache/t19/up.v
openroad -exit -no_init -no_splash -threads ${THREADS_TRIAL:-8} -log /var/cache/t19/$2.log $1 > /var/cache/t19/$2.out 2>&1
echo "rc=$?" >> /var/cache/t19/$2.out
