#!/bin/sh
# Usage: content_key.sh KEY_FILE WORD...
# Writes a hash of the words to KEY_FILE, taking the content of each word that
# names a file, and touches KEY_FILE only when the hash changes.
key_file=$1
shift
sum=$(for word in "$@"; do
  if [ -f "$word" ]; then
    sha256sum "$word"
  else
    echo "$word"
  fi
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$key_file")"
if [ ! -f "$key_file" ] || [ "$(cat "$key_file")" != "$sum" ]; then
  echo "$sum" > "$key_file"
fi
