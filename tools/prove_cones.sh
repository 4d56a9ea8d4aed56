#!/usr/bin/env bash
# Proves the cones in FOLDER/in/old.v and FOLDER/in/new.v equal: exit 0 when
# they are, 1 when they differ, anything else when the checker has no answer.
# The checker refuses paths through links, so FOLDER is resolved first.
# LIBERTY is the list of Liberty files, separated by spaces.
set -u
folder=$(realpath "$1")
libraries=$(printf '%s, ' $LIBERTY)
sed -e "s|@LIBERTY@|[${libraries%, }]|" "$(dirname "$0")/eqcheck/cones.yaml" > "$folder/job.yaml"
cd "$folder" && eqcheck --config job.yaml > check.log 2>&1
