#!/bin/bash
# Arguments: file list, top module, seed.
# Gate-level netlists run on the kit's cell models with their timing paths off.
exec poppy sim -f "$1" --top "$2" --seed "$3" -nospecify --threads 4
