#!/bin/sh
exec poppy sim -F "$(dirname "$0")/files.f" --top tb_error_detector --seed "${1:-1}"
