#!/bin/sh
exec poppy sim -F "$(dirname "$0")/files.f" --top tb_combining_loop --seed "${1:-1}"
