#!/bin/sh
# Use: sh tools/simulate.sh BUILD TOP [FILE | -GNAME=VALUE | -DMACRO | +PLUSARG]...
set -eu

build=$1
top=$2
shift 2
mkdir -p "$build"

# Sources, parameters, defines and plusargs
: > "$build/files.f"
options=
for argument in "$@"; do
    case $argument in
        -G*) options="$options -G ${argument#-G}" ;;
        -D*) options="$options -D ${argument#-D}" ;;
        +*) options="$options $argument" ;;
        *) echo "$argument" >> "$build/files.f" ;;
    esac
done

# Registers start at x, and plusargs meant for another simulator have no effect.
# The run carries on after $error and exits 1 at its end, so callers must read the
# exit status as well as the verdict line.
exec ${POPPY:-poppy} sim -f "$build/files.f" --top "$top" --timescale 1ns/1ps --seed "${SIMULATION_SEED:-1}" \
    --threads 4 --build-threads 4 --cache "$build/cache" $options
