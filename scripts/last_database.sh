#!/usr/bin/env bash
# ==============================================================================
# last_database.sh
# Database of the furthest flow stage that is current
# ==============================================================================
#
# usage: scripts/last_database.sh BUILD DESIGN
# A stage counts only while its database is not older than the one of the
# stage before it, so that a database left from an earlier run is passed over.
set -u
build=$1
design=$2
last=""
for stage in place cts groute route eco root final; do
    database=$build/$stage/$design.odb
    if [ ! -s "$database" ] || { [ -n "$last" ] && [ "$database" -ot "$last" ]; }; then
        break
    fi
    last=$database
done
if [ -z "$last" ]; then
    echo "no placed database $build/place/$design.odb" >&2
    exit 1
fi
echo "$last"
