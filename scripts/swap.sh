#!/bin/bash
# Adds a swap file when memory and swap together fall short of what the detailed router needs.
set -euo pipefail
need_gb=$1
file=$2

# A swap file of ours that is already on counts as missing, since it is made anew below.
have_kb=$(awk '/^(MemTotal|SwapTotal):/ {sum += $2} END {print sum}' /proc/meminfo)
own_kb=$(awk -v file="$(realpath -m "$file")" '$1 == file {print $3}' /proc/swaps)
if [ -n "$own_kb" ] && [ "$have_kb" -lt "$((need_gb * 1024 * 1024))" ]; then
  have_kb=$((have_kb - own_kb))
fi
need_kb=$((need_gb * 1024 * 1024))
if [ "$have_kb" -ge "$need_kb" ]; then
  echo "memory and swap $((have_kb / 1024 / 1024)) GB, router needs $need_gb GB"
  exit 0
fi

# SWAP FILE
# Only root can add swap. Without it the router would be killed partway, so the stage stops here instead.
if [ "$(id -u)" -ne 0 ]; then
  echo "memory and swap $((have_kb / 1024 / 1024)) GB, router needs $need_gb GB, and only root can add swap" >&2
  exit 1
fi
size_gb=$(((need_kb - have_kb) / 1024 / 1024 + 1))
mkdir -p "$(dirname "$file")"
swapoff "$file" 2> /dev/null || true
rm -f "$file"
fallocate -l "${size_gb}G" "$file"
chmod 600 "$file"
mkswap -q "$file"
swapon "$file"
echo "swap file $file of $size_gb GB added, router needs $need_gb GB"
