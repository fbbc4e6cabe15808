#!/usr/bin/env bash
# Small layout picture for the README
# Usage: scripts/readme_picture.sh [PICTURE]   (default: the routed design's picture)
set -euo pipefail
source_picture="${1:-build/fext/final.png}"
target=doc/images/fext_routed.png
mkdir -p "$(dirname "$target")"

# shrink the flow's picture and cut its colours to keep the file small
convert "$source_picture" -resize 300x -colors 16 +dither "$target"
echo "wrote $target from $source_picture"
