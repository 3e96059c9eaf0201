#!/bin/sh
# prints a hash of the named files' contents, for skipping unchanged stages
cd "$(dirname "$0")/.."
cat "$@" | sha256sum | cut -c1-16
