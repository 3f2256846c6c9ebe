#!/bin/sh
# Poppy run of one testbench: tools/simulate.sh FILES.f TOP SEED [+PLUSARG ...]
set -e

if [ $# -lt 3 ]; then
  echo "usage: $0 FILES.f TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
seed=$3
shift 3

# one thread to simulate, two to build
exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 1 --build-threads 2 "$@"
