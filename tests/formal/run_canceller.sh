#!/bin/sh
# Prove the canceller equal to release 1.0.1 at its ports
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/formal}
reference=3507983

# take the reference from release 1.0.1 under its own name
mkdir -p "$work"
echo "extracting the canceller of $reference"
git -C "$root" show "$reference:rtl/canceller.sv" | sed 's/^module canceller$/module canceller_ref/' > "$work/canceller_ref.sv"
grep -q '^module canceller_ref$' "$work/canceller_ref.sv"
cp "$here/canceller.sby" "$here/canceller_miter.sv" "$root/rtl/heligoland_pkg.sv" "$root/rtl/canceller.sv" "$work/"

# prove
echo "proving the canceller"
cd "$work"
sby -f canceller.sby
