#!/usr/bin/env bash
# Tool check for the landing run
set -euo pipefail

# install the Debian packages that the scripts use
packages=(make python3 rsync)
missing=()
for package in "${packages[@]}"; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing+=("$package")
  fi
done
if [ "${#missing[@]}" -gt 0 ]; then
  echo "installing: ${missing[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# check the EDA tools of the machine
bash "$(dirname "$0")/../tools/check_tools.sh"
