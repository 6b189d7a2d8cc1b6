#!/bin/sh
# Shift checker tests (see run.tcl)
exec tclsh "$(dirname "$0")/run.tcl" "$@"
