#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
exec "$here/../../../tools/simulate" "$here/files.f" tb_dc_agc "${1:-1}"
