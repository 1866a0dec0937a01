#!/bin/sh
# Stand-in bench that stops before the scenario's summary line, as a crash or a cell model's $fatal would
echo "start"
echo "  FAIL start stopped: DP16KD setting left out of the model"
echo "0 passed, 1 failed"
exit 1
