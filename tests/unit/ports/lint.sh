#!/bin/bash
# ----------------------------------------------------------------------------
# lint.sh - whole-design lint in Verilator and elaboration in Yosys
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

: "${FLOW_HOME:?FLOW_HOME must point at the installed flow}"
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
files=${1:-rtl/files.f}
build=build/ports/lint
mkdir -p $build

# Verilator, with the kit models and the project's 128x64 SRAM model
verilator --lint-only -Wall --timescale 1ns/1ps \
  tests/unit/ports/lint.vlt \
  -f $files \
  tb/models/fakeram7_128x64.sv \
  $kit_verilog/fakeram_256x64.v \
  $kit_verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  --top-module rizhao_htx

# Yosys, with kit cells and macros as black boxes from Liberty
TMPDIR=/tmp yosys -l $build/yosys.log -p "
  read_liberty -lib $kit_lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $kit_lib/fakeram_256x64.lib
  read_liberty -lib $kit_lib/fakeram7_128x64.lib
  read_slang --ignore-assertions -f $files --top rizhao_htx
  hierarchy -check -top rizhao_htx
  check -assert
" > /dev/null

echo "LINT PASS"
