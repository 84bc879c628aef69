#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
exec "$here/../../../tools/simulate" "$here/files.f" tb_gain_tracker "${1:-1}"
