#!/bin/sh
set -eu

stamp=$1
shift

for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
    fi
done

# settings that take part in the hash come in STAMP_TEXT
digest=$(
    {
        printf '%s\n' "${STAMP_TEXT:-}"
        for input in "$@"; do
            printf '%s\n' "$input"
            sha256sum < "$input"
        done
    } | sha256sum | cut -d ' ' -f 1
)

# the stamp is rewritten only when the digest changes, so its date moves
# only with the content of the inputs
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$digest" > "$stamp"
fi
