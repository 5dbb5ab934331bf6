#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh - build and run the port, FIFO and reset testbenches
# ----------------------------------------------------------------------------
# Usage: run.sh [--broken] [bench ...]
# With --broken each bench runs against a copy of one RTL file that carries a
# known fault, and passes only if some run of the bench fails.
set -uo pipefail
cd "$(dirname "$0")/../../.."

bench_dir=tests/unit/ports
build=build/ports
broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
benches=${*:-tb_async_fifo tb_reset_ctrl tb_axis_rx tb_axis_tx tb_ports}

# ============================================================================
# Sources and runs of each bench
# ============================================================================

declare -A sources runs fault_file fault_old fault_new

sources[tb_async_fifo]="rtl/cdc_sync.sv rtl/clock_gate.sv rtl/async_fifo.sv $bench_dir/icg_model.sv"
runs[tb_async_fifo]="+wr_half_ps=555,+rd_half_ps=834 +wr_half_ps=834,+rd_half_ps=555
                     +wr_half_ps=500,+rd_half_ps=1733 +wr_half_ps=1733,+rd_half_ps=501"
fault_file[tb_async_fifo]=rtl/async_fifo.sv
fault_old[tb_async_fifo]='{~rd_gray_synced[PTR_WIDTH-1 -: 2]'
fault_new[tb_async_fifo]='{~rd_gray_synced[PTR_WIDTH-1], rd_gray_synced[PTR_WIDTH-2]'

sources[tb_reset_ctrl]="rtl/cdc_sync.sv rtl/reset_sync.sv rtl/reset_ctrl.sv"
runs[tb_reset_ctrl]="+verilator+seed+1"
fault_file[tb_reset_ctrl]=rtl/reset_ctrl.sv
fault_old[tb_reset_ctrl]='core_dp_rst <= core_rst | core_request | core_fifo_rst;'
fault_new[tb_reset_ctrl]='core_dp_rst <= core_rst | core_fifo_rst;'

sources[tb_axis_rx]="rtl/axis_rx.sv"
runs[tb_axis_rx]="+verilator+seed+1 +verilator+seed+2"
fault_file[tb_axis_rx]=rtl/axis_rx.sv
fault_old[tb_axis_rx]='discard <= accept ? ~s_axis_tlast : packet_open;'
fault_new[tb_axis_rx]="discard <= 1'b0;"

sources[tb_axis_tx]="rtl/axis_tx.sv"
runs[tb_axis_tx]="+verilator+seed+1 +verilator+seed+2"
fault_file[tb_axis_tx]=rtl/axis_tx.sv
fault_old[tb_axis_tx]="abort_pending <= 1'b1;"
fault_new[tb_axis_tx]="abort_pending <= 1'b0;"

sources[tb_ports]="rtl/cdc_sync.sv rtl/reset_sync.sv rtl/reset_ctrl.sv rtl/clock_gate.sv rtl/async_fifo.sv rtl/axis_rx.sv
                   rtl/axis_tx.sv $bench_dir/icg_model.sv"
runs[tb_ports]="+verilator+seed+1 +core_half_ps=1500,+verilator+seed+2 +fabric_half_ps=2000,+verilator+seed+3"
fault_file[tb_ports]=rtl/reset_ctrl.sv
fault_old[tb_ports]='ports_open <= ~fabric_dp_rst & ~core_busy_synced;'
fault_new[tb_ports]='ports_open <= ~fabric_dp_rst;'

# ============================================================================
# Build and run
# ============================================================================

# Copy one file with a literal text replaced; no match is an error
make_fault() {
  python3 - "$1" "$2" "$3" "$4" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if old not in text:
    sys.exit(f"fault text not found in {source}: {old}")
open(target, "w").write(text.replace(old, new, 1))
PYTHON
}

failed=0
for bench in $benches; do
  if [ -z "${sources[$bench]:-}" ]; then
    echo "$bench: unknown bench"
    failed=1
    continue
  fi

  files=${sources[$bench]}
  out=$build/$bench
  if [ $broken = 1 ]; then
    out=$build/broken/$bench
    mkdir -p $out
    faulty=$out/$(basename ${fault_file[$bench]})
    make_fault ${fault_file[$bench]} $faulty "${fault_old[$bench]}" "${fault_new[$bench]}" || { failed=1; continue; }
    files=${files/${fault_file[$bench]}/$faulty}
  fi
  mkdir -p $out

  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ps/1ps --x-assign unique --x-initial unique -j 2 \
       --top-module $bench -Mdir $out/obj $files $bench_dir/$bench.sv > $out/build.log 2>&1; then
    echo "$bench: build failed, see $out/build.log"
    failed=1
    continue
  fi

  passes=0
  count=0
  for run in ${runs[$bench]}; do
    count=$((count + 1))
    log=$out/run$count.log
    timeout 120 $out/obj/V$bench ${run//,/ } +verilator+rand+reset+2 > $log 2>&1
    if [ "$(grep -v '^- ' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $log; then
      passes=$((passes + 1))
      result=pass
    else
      result=FAIL
    fi
    echo "$bench ${run//,/ }: $result"
  done

  if [ $broken = 1 ]; then
    if [ $passes = $count ]; then
      echo "$bench: the fault in ${fault_file[$bench]} was not detected"
      failed=1
    else
      echo "$bench: fault in ${fault_file[$bench]} detected"
    fi
  elif [ $passes != $count ]; then
    failed=1
  fi
done

if [ $failed = 0 ] && [ $broken = 1 ]; then
  echo "ALL FAULTS DETECTED"
elif [ $failed = 0 ]; then
  echo "ALL PASS"
else
  echo "FAILED"
fi
exit $failed
