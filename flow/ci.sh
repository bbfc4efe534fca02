#!/bin/sh
# psc flow in CI: synthesis to placement, then the placed-design gates
set -e

cores=${FLOW_CORES:-4}

make -f flow/flow.mk place FLOW_CORES=$cores
make -f flow/flow.mk check-place FLOW_CORES=$cores
signoff run signoff/psc.toml --early build/psc/place.odb
make -f flow/flow.mk check-floorplan FLOW_CORES=$cores
