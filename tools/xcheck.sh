#!/bin/bash
# Arguments: file list, top module, seed.
exec poppy sim -f "$1" --top "$2" --seed "$3"
