#!/bin/sh
exec poppy sim -F "$(dirname "$0")/files.f" --top tb_derotator --seed "${1:-1}"
