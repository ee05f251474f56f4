#!/bin/sh
# Usage: check_withdrawn.sh [FILE or FOLDER ...]   (default: build)
set -u

shapes="$(grep -v '^#' "$(dirname "$0")/../flow/withdrawn_shapes.txt")" || {
    echo "check_withdrawn: FAIL, no list of withdrawn shapes" >&2
    exit 2
}
[ $# -gt 0 ] || set -- build

# NETLISTS, LEF AND DEF
list="$(mktemp)"
trap 'rm -f "$list"' EXIT
for item in "$@"; do
    if [ -d "$item" ]; then
        find "$item/" -type f \( -name '*.v' -o -name '*.sv' -o -name '*.vg' -o -name '*.lef' -o -name '*.def' \
            -o -name '*.v.gz' -o -name '*.lef.gz' -o -name '*.def.gz' \) >>"$list"
    elif [ -f "$item" ] && [ -r "$item" ]; then
        echo "$item" >>"$list"
    else
        echo "check_withdrawn: FAIL, cannot read $item" >&2
        exit 2
    fi
done
count=$(wc -l <"$list")
if [ "$count" -eq 0 ]; then
    echo "check_withdrawn: FAIL, no netlist, LEF or DEF found in $*" >&2
    exit 2
fi

# SEARCH
hits=0
while read -r file; do
    for shape in $shapes; do
        if zgrep -nEi -- "(^|[^0-9])$shape([^0-9]|\$)" "$file" | head -5 | sed "s|^|$file:|" | grep .; then
            hits=$((hits + 1))
        fi
    done
done <"$list"

if [ "$hits" -ne 0 ]; then
    echo "check_withdrawn: FAIL, $hits of $count files name a withdrawn shape ($(echo $shapes))"
    exit 1
fi
echo "check_withdrawn: PASS, $count files, none names a withdrawn shape ($(echo $shapes))"
