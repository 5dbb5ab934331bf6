#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh - HT bit packer overflow assertion, kept and real overflow
# ----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/packer}
mkdir -p "$build"

verilator --binary --timing --assert -j 2 -Wno-fatal --Mdir "$build/obj" -o tb_bit_packer \
  --top-module tb_bit_packer "$here/tb_bit_packer.sv" "$root/rtl/ht_bit_packer.sv" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

# Grant in the third cycle: 46 bits held and 23 more, with a word shifted out in the same cycle
"$build/obj/tb_bit_packer" +hold=2 > "$build/hold2.log" 2>&1 || { cat "$build/hold2.log"; exit 1; }
grep -q "^PACKER PASS" "$build/hold2.log"
cat "$build/hold2.log" | grep "^PACKER"

# Grant one cycle later: 69 bits without an emission, which the assertion must catch
if "$build/obj/tb_bit_packer" +hold=3 > "$build/hold3.log" 2>&1 || ! grep -q "no_overflow" "$build/hold3.log"; then
  echo "packer: the overflow with the grant withheld for three cycles was not caught"
  cat "$build/hold3.log"
  exit 1
fi
echo "packer: overflow caught with the grant withheld for three cycles"
