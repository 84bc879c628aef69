#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
exec "$here/../../../tools/simulate" "$here/files.f" tb_error_detector "${1:-1}"
