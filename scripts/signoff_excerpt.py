#!/usr/bin/env python3
# ==========================================================================
# signoff_excerpt.py    Short excerpt of sign-off logs for runs/
# ==========================================================================

# Usage: signoff_excerpt.py RUN COMMIT LOG...

import sys, re
run, commit, logs = sys.argv[1], sys.argv[2], sys.argv[3:]
head = (f"Excerpt of the sign-off reports of run {run} (make signoff with --record for both revisions, from a\n"
        f"clean checkout of commit {commit} into an empty build folder, with the lock beside it), cut from the\n"
        "command's own output: the check lines, their failure lines and their first two notes, with long\n"
        "lines cut at 200 characters and the build folder's path written as build. The base revision comes\n"
        "first, then the final revision. Written by scripts/signoff_excerpt.py.\n")
out=[head]
for log in logs:
    notes=0
    for line in open(log, errors='replace'):
        line=line.rstrip('\n')
        line=re.sub(r'(?:\.\./)*(?:\.\.)?/var/cache/ouzel/run\w+', 'build', line)
        line=re.sub(r'/work/closing\d+/build', 'build', line)
        if re.match(r'^signoff \d', line) or line.startswith('figures:') or re.match(r'^(PASS|FAIL|ERROR|N/A|SKIP|SIGNOFF)\b', line):
            out.append(line[:200]); notes=0
        elif re.match(r'^\s+note:', line):
            if notes<2: out.append(line[:200])
            notes+=1
        elif re.match(r'^\s+(fail|FAIL|miss|MISS|error)', line):
            out.append(line[:200])
    out.append('')
print('\n'.join(out).rstrip('\n'))
