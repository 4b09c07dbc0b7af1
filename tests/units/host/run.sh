#!/bin/sh
# Host port unit tests
set -e
cd "$(dirname "$0")/../../.."
OUT=build/host/sim
SEEDS="${SEEDS:-1 2 3 4}"
mkdir -p $OUT

echo "building the bench"
verilator --binary --timing -j 2 --x-initial unique -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module tb_host -Mdir $OUT/obj \
  rtl/heligoland_pkg.sv rtl/sync_bit.sv rtl/spi_port.sv rtl/registers.sv \
  tests/units/host/tb_host.sv > $OUT/build.log 2>&1 || { cat $OUT/build.log; echo "FAIL: build"; exit 1; }

status=0
for seed in $SEEDS; do
  echo "seed $seed: bench"
  if ! $OUT/obj/Vtb_host +verilator+seed+$seed +verilator+rand+reset+2 +log=$OUT/host_$seed.log \
      > $OUT/sim_$seed.txt 2>&1; then
    status=1
  fi
  grep -E "^(ERROR|PASS|FAIL|[0-9]+ checks)|^%" $OUT/sim_$seed.txt | head -40 || true
  echo "seed $seed: model check"
  python3 tests/units/host/check_log.py $OUT/host_$seed.log > $OUT/check_$seed.txt 2>&1 || status=1
  tail -20 $OUT/check_$seed.txt
done

if [ $status -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
