#!/bin/sh
# Runs a Tcl script of OpenROAD commands on a DEF in a session of its own; the exit status is the session's.
set -eu
exec openroad -no_init -exit "$@"
