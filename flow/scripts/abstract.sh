#!/bin/sh
set -e
for corner in fast typ slow; do
  CORNER=$corner $OPENROAD flow/scripts/abstract.tcl
done
