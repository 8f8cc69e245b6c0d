#!/bin/bash
# Runs a stage of a derivative: the words before the last start the tool, and the last names the
# release's stage script, which flow/derivative.tcl runs with the derivative's settings.
if [ $# -lt 2 ]; then echo "derivative_run: give a command and a stage script" >&2; exit 2; fi
stage=${@: -1}
set -- "${@:1:$#-1}"
DERIVATIVE_STAGE=$stage exec "$@" flow/derivative.tcl
