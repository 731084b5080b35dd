#!/bin/sh
# Manifest of the hand-off views: views_manifest.sh VIEWS_DIR BUILD_DIR LAYOUT_STAMP VIEWS_STAMP

views=$1
build=$2
layout_stamp=$(basename "$3")
views_stamp=$(basename "$4")
root=$(cd "$(dirname "$0")/.." && pwd)

commit=$(git -C "$root" rev-parse HEAD) || { echo "views_manifest: no commit" >&2; exit 1; }
changed=$(git -C "$root" status --porcelain | wc -l)
if [ "$changed" -eq 0 ]; then
    tree=clean
else
    tree="dirty, $changed files changed or untracked"
fi

# Design, named by the one GDS of the folder
set -- "$views"/*.gds
[ $# -eq 1 ] && [ -s "$1" ] || { echo "views_manifest: $views holds no single GDS file" >&2; exit 1; }
design=$(basename "$1" .gds)

if [ "$design" = blit_engine ]; then
    echo "Blit engine hand-off views"
else
    echo "Blit engine hand-off views of $design"
fi
echo
echo "commit   $commit ($tree)"
echo "build    $(readlink -f "$build")"
echo "written  $(date -u '+%Y-%m-%d %H:%M UTC')"
echo "stages   layout $layout_stamp, views $views_stamp"
echo
echo "The platform has one set of extraction rules, so $design.spef is the"
echo "one extraction corner and serves the slow, typical and fast timing alike."
echo
printf '%-30s %-10s %12s  %s\n' file stage bytes sha256

# Copies of the final layout, then the views written from it
for file in $design.gds $design.v $design.spef; do
    [ -s "$views/$file" ] || { echo "views_manifest: $file is missing" >&2; exit 1; }
    printf '%-30s %-10s %12s  %s\n' "$file" layout "$(stat -c %s "$views/$file")" \
        "$(sha256sum "$views/$file" | cut -d' ' -f1)"
done
for path in "$views"/*; do
    file=$(basename "$path")
    case $file in
        "$design.gds"|"$design.v"|"$design.spef"|MANIFEST) continue ;;
    esac
    [ -s "$path" ] || { echo "views_manifest: $file is empty" >&2; exit 1; }
    printf '%-30s %-10s %12s  %s\n' "$file" views "$(stat -c %s "$path")" \
        "$(sha256sum "$path" | cut -d' ' -f1)"
done
