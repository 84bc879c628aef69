#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
exec "$here/../../../tools/simulate" "$here/files.f" tb_combining_loop "${1:-1}"
