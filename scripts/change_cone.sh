#!/usr/bin/env bash
# ============================================================================
# change_cone.sh : output bits that a register of a change can alter
# ============================================================================
#
# Usage: change_cone.sh TOP NETLIST WIRE OUT LIB...
#
# Reads the synthesized netlist NETLIST of TOP with the cells, macros and
# partitions as black boxes from their Liberty views, splits the ports into
# bits and writes to OUT every output bit in the sequential fan-out of WIRE:
# through every cell, register, macro and partition that the wire reaches,
# so in any number of cycles. A partition or macro passes each input to all
# its outputs, so the list is a superset of what can change. It fails when
# WIRE is not in the netlist or reaches no output.

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: change_cone.sh TOP NETLIST WIRE OUT LIB..." >&2
  exit 2
fi
top=$1 netlist=$2 wire=$3 out=$4
shift 4

script=$out.ys
{
  for lib in "$@"; do echo "read_liberty -lib $lib"; done
  echo "read_verilog $netlist"
  echo "hierarchy -top $top"
  echo "splitnets -ports"
  echo "select -assert-count 1 w:$wire"
  echo "select -set cone w:$wire %co*"
  echo "select -write $out.raw @cone o:* %i"
} > "$script"

rm -f "$out" "$out.raw"
TMPDIR=/tmp yosys -q -l "$out.log" -s "$script" > /dev/null \
  || { echo "change cone: the netlist could not be read or $wire is not one wire, see $out.log"; exit 1; }
sed -n "s|^$top/||p" "$out.raw" | sort > "$out"
rm -f "$out.raw"
if [ ! -s "$out" ]; then
  echo "change cone: $wire reaches no output of $top"
  exit 1
fi
echo "change cone: $wire reaches $(wc -l < "$out") output bits of $top"
