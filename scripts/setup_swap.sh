#!/bin/bash
set -euo pipefail

# ARGUMENTS
# The size takes the suffixes K, M, G and T (powers of 1024).
size=${1:-40G}
path=${2:-/var/cache/swapfile}

fail() {
  echo "setup_swap: FAIL: $*" >&2
  exit 1
}

swap_kib() {
  awk 'NR > 1 { total += $3 } END { print total + 0 }' /proc/swaps
}

[ "$(id -u)" -eq 0 ] || fail "must run as root"
bytes=$(numfmt --from=iec "$size" 2> /dev/null) || fail "cannot read the size $size"
[ "$bytes" -gt 0 ] || fail "the size must be above zero"

# The swap header takes one page of the file.
page=$(getconf PAGESIZE)
wanted=$(( (bytes - page) / 1024 ))

if [ "$(swap_kib)" -ge "$wanted" ]; then
  echo "setup_swap: $(( $(swap_kib) / 1024 )) MB of swap already on, nothing to do"
  exit 0
fi
if grep -q "^$path " /proc/swaps; then
  fail "$path is on but the total swap is below $size; add another file or use a larger one"
fi

# CREATE
# A file that exists already is enabled again only if it holds a swap area, as after a reboot.
if [ -e "$path" ]; then
  [ "$(blkid -o value -s TYPE "$path" 2> /dev/null)" = swap ] \
    || fail "$path exists and holds no swap area; remove it or give another path"
else
  mkdir -p "$(dirname "$path")"
  free_bytes=$(df --output=avail -B1 "$(dirname "$path")" | tail -1)
  [ "$free_bytes" -gt "$bytes" ] || fail "$(dirname "$path") has $(( free_bytes >> 30 )) GB free, below $size"
  fallocate -l "$bytes" "$path" || { rm -f "$path"; fail "cannot allocate $path"; }
  chmod 600 "$path"
  mkswap "$path" > /dev/null || { rm -f "$path"; fail "mkswap failed on $path"; }
fi

# ENABLE
swapon "$path" || fail "swapon failed on $path"
[ "$(swap_kib)" -ge "$wanted" ] || fail "$(( $(swap_kib) / 1024 )) MB of swap on after enabling $path, below $size"
echo "setup_swap: $path on, $(( $(swap_kib) / 1024 )) MB of swap in all"
