#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_install.sh : install what the checks use
# ---------------------------------------------------------------------------
set -euo pipefail

# Debian packages
missing=()
command -v make    >/dev/null || missing+=(make)
command -v python3 >/dev/null || missing+=(python3)
command -v git     >/dev/null || missing+=(git)
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# Python packages the model imports
python3 -c "import numpy" 2>/dev/null || python3 -m pip install --quiet numpy

# Installed tools the checks call
for tool in verilator openroad signoff; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
