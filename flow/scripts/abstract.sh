#!/bin/sh
set -e
for corner in fast typ slow; do
  CORNER=$corner $OPENROAD flow/scripts/abstract.tcl
  $PYTHON_EXE flow/scripts/lib_check_margins.py --lib $BUILD/abstract/${DESIGN}_$corner.lib \
    --margins $BUILD/abstract/${DESIGN}_${corner}_margins.tsv
done
$PYTHON_EXE flow/scripts/lef_antenna.py --lef $BUILD/abstract/$DESIGN.lef --pins $BUILD/abstract/pin_loads.tsv $CELL_LEFS
