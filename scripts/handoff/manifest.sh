#!/usr/bin/env bash
# Hand-off manifest
set -euo pipefail

folder=$1
manifest=$folder/manifest.csv

commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain) ]]; then
  commit=$commit-dirty
fi
echo "manifest: commit $commit"

# List every file but the manifest
echo "file,level,view,mode,corner,sha256,commit" > "$manifest.new"
count=0
while IFS= read -r path; do
  name=${path#"$folder"/}
  base=$(basename "$name")
  level=$(grep -oE 'dslash_(rhs|tile)' <<< "$name" | head -n 1 || true)

  # Name the view
  case $base in
    *.gds) view=gds ;;
    *.lef) view=lef ;;
    *.lib) view=liberty ;;
    *.v) view=netlist ;;
    *.spef) view=spef ;;
    *.sdc) view=sdc ;;
    *.log) view=readback ;;
    *) view=report ;;
  esac
  [[ $name == reports/*/ir/* ]] && view=ir
  [[ $name == reports/*/timing/* ]] && view=timing

  # Find the mode and corner in the name or the folder
  mode=$(grep -oE '(^|[_/])(func|shift)([_./]|$)' <<< "$name" | head -n 1 | tr -d '_./' || true)
  corner=
  if [[ $name =~ _(SS_EOL|TT|FF)\.lib$ ]]; then
    corner=${BASH_REMATCH[1]}
  elif [[ $name =~ timing/[^/]+/([^/]+)/ ]]; then
    corner=${BASH_REMATCH[1]}
  fi

  echo "$name,$level,$view,$mode,$corner,$(sha256sum "$path" | cut -d ' ' -f 1),$commit" >> "$manifest.new"
  count=$((count + 1))
done < <(find "$folder" -type f ! -name 'manifest.csv*' | LC_ALL=C sort)

if (( count == 0 )); then
  rm -f "$manifest.new"
  echo "manifest: FAIL no file in $folder"
  exit 1
fi
mv "$manifest.new" "$manifest"
echo "manifest: $count files in $manifest"
