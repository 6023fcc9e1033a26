#!/bin/sh
# Run-time copy of the ASAP7 platform with the withdrawn fakeram_256x64 taken out.
set -eu

withdrawn=fakeram_256x64
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=${1:?usage: kit.sh KIT_FOLDER}/asap7

rm -rf "$kit_dir"
mkdir -p "$kit_dir"

# COPY
# Small files are copied so that they can be edited, large ones are linked.
cd "$source_dir"
find . -type d | while read -r folder; do
    mkdir -p "$OLDPWD/$kit_dir/$folder"
done
find . -type f ! -name "*$withdrawn*" | while read -r file; do
    if [ "$(stat -c %s "$file")" -gt 1000000 ]; then
        ln -s "$source_dir/${file#./}" "$OLDPWD/$kit_dir/$file"
    else
        cp -p "$file" "$OLDPWD/$kit_dir/$file"
    fi
done
find . -type l ! -name "*$withdrawn*" | while read -r link; do
    cp -P "$link" "$OLDPWD/$kit_dir/$link"
done
cd "$OLDPWD"

# CONFIGURATION MENTIONS
for file in $(grep -rl --exclude="*.gz" "$withdrawn" "$kit_dir" || true); do
    if [ -L "$file" ]; then
        echo "kit: $file is a link and names $withdrawn" >&2
        exit 1
    fi
    sed -i "/$withdrawn/d" "$file"
done

# CHECK
broken=$(find -L "$kit_dir" -type l)
if [ -n "$broken" ]; then
    echo "kit: broken links: $broken" >&2
    exit 1
fi
left=$( (find -L "$kit_dir" -name "*$withdrawn*"; grep -rlR --exclude="*.gz" "$withdrawn" "$kit_dir") | sort -u)
if [ -n "$left" ]; then
    echo "kit: $withdrawn is still in the kit:" >&2
    echo "$left" >&2
    exit 1
fi
for file in "$kit_dir"/lib/NLDM/*.gz; do
    if zgrep -q "$withdrawn" "$file"; then
        echo "kit: $file names $withdrawn" >&2
        exit 1
    fi
done
echo "kit: $kit_dir holds no view of $withdrawn"
