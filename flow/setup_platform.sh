#!/bin/sh
set -eu

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target="${1:-build/platform/asap7}"
shapes="$(grep -v '^#' "$(dirname "$0")/withdrawn_shapes.txt")"
staging="$target.partial"

# A shape is matched as a whole, so 256x128 never hits 256x1280.
pattern() {
    echo "(^|[^0-9])$1([^0-9]|\$)"
}

rm -rf "$staging"
mkdir -p "$(dirname "$target")"
cp -R "$source_dir" "$staging"
chmod -R u+w "$staging"

# WITHDRAWN VIEWS
for shape in $shapes; do
    find "$staging" -type f | grep -Ei "$(pattern "$shape")" | while read -r file; do
        echo "removing $file"
        rm -f "$file"
    done

    # Lists and configurations keep one entry a line, so the entry's line goes.
    grep -rlEi --binary-files=without-match -- "$(pattern "$shape")" "$staging" | while read -r file; do
        echo "removing the $shape entries of $file"
        sed -i -E "/$(pattern "$shape")/Id" "$file"
    done
done

# CHECK THE COPY
status=0
for shape in $shapes; do
    if find "$staging" | grep -Ei "$(pattern "$shape")"; then
        status=1
    fi
    if grep -rlEi -- "$(pattern "$shape")" "$staging"; then
        status=1
    fi
    for packed in $(find "$staging" -name '*.gz'); do
        if gzip -dc "$packed" | grep -qEi -- "$(pattern "$shape")"; then
            echo "$packed"
            status=1
        fi
    done
done
if [ "$status" -ne 0 ]; then
    echo "setup_platform: the files above still name a withdrawn shape" >&2
    exit 1
fi

rm -rf "$target"
mv "$staging" "$target"
echo "platform copy in $target"
