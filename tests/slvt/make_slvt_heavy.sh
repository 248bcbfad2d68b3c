#!/bin/sh
set -eu

# Every RVT cell of the netlist or layout in $1 becomes its SLVT twin in $2, which takes the SLVT
# share far past its limit.
sed -e 's/_ASAP7_75t_R\([ ;(]\)/_ASAP7_75t_SL\1/g' "$1" > "$2"
