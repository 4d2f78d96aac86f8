#!/bin/sh
set -e
for corner in slow fast; do
  CORNER=$corner $OPENROAD flow/scripts/abstract.tcl
done
