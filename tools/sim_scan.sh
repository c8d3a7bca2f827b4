#!/bin/sh
# Scan shift simulation of a netlist
set -eu
top=$1
shift
exec poppy sim -nospecify +define+FUNCTIONAL --threads 4 --top "$top" --seed 1 "$@"
