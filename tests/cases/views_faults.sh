#!/bin/sh
# Bad copy of the hand-off views for views-check-fails: one line added to the functional SDC, the last
# row of the spare-cell map dropped, and the typical-corner Liberty model removed.
set -e
good=$1
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
cp "$good"/coboconk_rrg* "$bad"/
echo "set_false_path -from [all_inputs]" >> "$bad"/coboconk_rrg_func.sdc
sed -i '$d' "$bad"/coboconk_rrg.spares.tsv
rm "$bad"/coboconk_rrg.typ.lib
