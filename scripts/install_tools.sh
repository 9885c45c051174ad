#!/usr/bin/env bash
# Installs the packages that the project's commands use and that a fresh machine may lack:
# pytest (the reference model's tests) from the Python registry, and rumur (the Murphi models) from the distribution.
#   bash scripts/install_tools.sh [pytest] [rumur]     (both when none is named)
# Exits non-zero when a package is still missing afterwards.
set -uo pipefail

wanted=("$@")
if [ ${#wanted[@]} -eq 0 ]; then
  wanted=(pytest rumur)
fi

status=0
for tool in "${wanted[@]}"; do
  case "$tool" in
    pytest)
      if ! python3 -c "import pytest" 2>/dev/null; then
        # a Python that its distribution manages refuses a plain pip install, so the second form is tried there
        python3 -m pip install --quiet pytest 2>/dev/null || python3 -m pip install --quiet --break-system-packages pytest
      fi
      python3 -c "import pytest" || { echo "install_tools: pytest is still missing"; status=1; }
      ;;
    rumur)
      if ! command -v rumur >/dev/null 2>&1; then
        apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur
      fi
      command -v rumur >/dev/null 2>&1 || { echo "install_tools: rumur is still missing"; status=1; }
      ;;
    *)
      echo "install_tools: unknown package $tool"
      status=1
      ;;
  esac
done
exit "$status"
