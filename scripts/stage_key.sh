#!/usr/bin/env bash
set -euo pipefail

key=$1
shift

# An item is a file, FILE@SECTION for the lines under the comment '# SECTION'
# up to the next capitalised one, or =TEXT.
digest() {
  local item
  for item in "$@"; do
    case $item in
      =*)
        printf 'text %s\n' "${item#=}"
        ;;
      *@*)
        local file=${item%@*} section=${item#*@}
        [ -f "$file" ] || { echo "stage_key: missing $file" >&2; exit 1; }
        # A section that a file lacks adds nothing, so a level may add one
        # without changing the keys of the others.
        local text
        text=$(awk -v want="# $section" '
          /^# [A-Z][A-Z ]*$/ { inside = ($0 == want); next }
          inside' "$file"; echo .)
        text=${text%.}
        if [ -n "$text" ]; then
          printf 'section %s %s\n' "$file" "$section"
          printf '%s' "$text"
        fi
        ;;
      *)
        [ -f "$item" ] || { echo "stage_key: missing $item" >&2; exit 1; }
        # A stage's key names the key of the stage before it. The final
        # revision's build folder holds the base walker's stages through a
        # link, so a key file is named as the base's, and the walker's keys
        # are the same in both revisions.
        case $item in
          *.key) printf 'file %s\n' "${item/\/final\//\/}" ;;
          *) printf 'file %s\n' "$item" ;;
        esac
        cat "$item"
        ;;
    esac
  done
}

# The key is rewritten only when the hash changes, so make redoes a stage on a
# change of content and never on a change of date.
hash=$(digest "$@" | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$key")"
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$hash" ]; then
  echo "$hash" >"$key"
fi
