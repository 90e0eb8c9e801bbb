#!/bin/sh
# Four-state simulation from X, without specify blocks, for netlists and RTL alike: compiles and runs the sources
# and options given to it (-f LIST, plusargs) with poppy; the exit status is the simulation's.
set -eu
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" "$@"
