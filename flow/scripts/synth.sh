#!/bin/sh
set -e
orfs=$1
design=$2
build=$3
results=$build/orfs/results/ihp-sg13g2/$design/base
reports=$build/orfs/reports/ihp-sg13g2/$design/base

# Our stamp decided that synthesis reruns, so ORFS must not skip it by file dates.
$orfs clean_synth
$orfs synth

mkdir -p $build/reports
cp $results/1_synth.odb $build/1_synth.odb
cp $results/1_2_yosys.v $build/1_synth.v
cp $reports/synth_stat.txt $build/reports/1_synth_stat.txt
$PYTHON_EXE flow/scripts/synth_cells.py $build/reports/1_synth_stat.txt | tee $build/reports/1_synth_cells.txt
