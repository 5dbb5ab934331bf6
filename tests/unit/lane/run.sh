#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh - build and run the decode lane testbench
# ----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}
count=${COUNT:-120}
seed=${SEED:-1}
mkdir -p "$build"

rtl_files=(
  "$root/rtl/sram_256x64.sv" "$root/rtl/clock_gate.sv"
  "$root/rtl/mq_state_table.sv" "$root/rtl/mq_byte_fetch.sv" "$root/rtl/prefix_adder.sv" "$root/rtl/mq_decoder.sv"
  "$root/rtl/context_logic.sv" "$root/rtl/stripe_maps.sv" "$root/rtl/column_scheduler.sv"
  "$root/rtl/bitplane_decoder.sv" "$root/rtl/byte_buffer.sv" "$root/rtl/coef_buffer.sv"
  "$root/rtl/decode_lane.sv"
)
models=("$here/icg_model.sv" "$here/fakeram_256x64_model.sv")

# Lint of the lane RTL, unused signals aside
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module decode_lane \
  "${rtl_files[@]}" "${models[@]}"

# MQ decoder on its own
python3 "$here/gen_mq.py" --seed "$seed" --out "$build/mq"
verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --Mdir "$build/mq/obj" -o tb_mq_decoder --top-module tb_mq_decoder \
  "$here/tb_mq_decoder.sv" "$here/icg_model.sv" "$root/rtl/clock_gate.sv" "$root/rtl/mq_state_table.sv" \
  "$root/rtl/mq_byte_fetch.sv" "$root/rtl/prefix_adder.sv" "$root/rtl/mq_decoder.sv" \
  > "$build/mq/verilator.log" 2>&1 || { tail -40 "$build/mq/verilator.log"; exit 1; }
"$build/mq/obj/tb_mq_decoder" +dir="$build/mq" | tee "$build/mq/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/mq/run.log"

# Lane
python3 "$here/gen_blocks.py" --count "$count" --seed "$seed" --out "$build/blocks.hex"
blocks=$(( $(wc -l < "$build/blocks.hex") / 528 ))

verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --Mdir "$build/obj" -o tb_decode_lane --top-module tb_decode_lane \
  "$here/tb_decode_lane.sv" "${models[@]}" "${rtl_files[@]}" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

"$build/obj/tb_decode_lane" +blocks="$build/blocks.hex" +count="$blocks" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
