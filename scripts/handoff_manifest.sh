#!/bin/sh
# Size and SHA-256 of the hand-off files

status=0
printf '%-24s %12s  %s\n' file bytes sha256
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "handoff manifest: FAIL, $file is missing"
        status=1
        continue
    fi
    printf '%-24s %12s  %s\n' "$(basename "$file")" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
done
exit $status
