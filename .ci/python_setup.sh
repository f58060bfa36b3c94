#!/usr/bin/env bash
# Python with numpy for the model and the vector generator

# Use the first python3 on PATH that has numpy, else Debian's
if python3 -c "import numpy" 2>/dev/null; then
  exit 0
fi
if [ -x /usr/bin/python3 ] && /usr/bin/python3 -c "import numpy" 2>/dev/null; then
  echo /usr/bin
  exit 0
fi
echo "ci: installing python3-numpy" >&2
apt-get update >&2
apt-get install -y python3 python3-numpy >&2
echo /usr/bin
