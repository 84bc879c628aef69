#!/bin/sh
exec poppy sim -F "$(dirname "$0")/files.f" --top tb_gain_tracker --seed "${1:-1}"
