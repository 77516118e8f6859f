"""Liberty list of one sign-off timing session.

Reads the session script that sign-off wrote (timing/MODE/CORNER/sta.tcl
of a run folder) and prints its Liberty files, one line, blank-separated,
for RETIME_LIBS of scripts/retime_paths.tcl. Writes nothing else.
Exits 1 when the script has no Liberty list or a listed file is missing.
"""
import os
import re
import sys

# The line of the session script that lists the Liberty files
LIBS_LINE = re.compile(r'^set ::so::libs \[list (.*)\]$', re.MULTILINE)
QUOTED = re.compile(r'"([^"]+)"')


def liberty_files(script_path):
    """Return the Liberty files that the session script reads."""
    with open(script_path, encoding='utf-8') as handle:
        text = handle.read()
    match = LIBS_LINE.search(text)
    if match is None:
        raise ValueError(f'{script_path}: no Liberty list')
    files = QUOTED.findall(match.group(1))
    if not files:
        raise ValueError(f'{script_path}: empty Liberty list')
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise ValueError(f'{script_path}: missing Liberty files: {" ".join(missing)}')
    return files


def main():
    if len(sys.argv) != 2:
        print('usage: retime_libs.py SESSION_SCRIPT', file=sys.stderr)
        return 1
    try:
        print(' '.join(liberty_files(sys.argv[1])))
    except (OSError, ValueError) as error:
        print(f'retime_libs: FAIL {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
