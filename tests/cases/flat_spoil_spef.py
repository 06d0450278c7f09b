#!/usr/bin/env python3
"""Copy a SPEF without the first net that connects two or more instance pins."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
sections = re.split(r'(?m)^(?=\*D_NET )', text)
for index, section in enumerate(sections):
    if section.startswith('*D_NET ') and len(re.findall(r'(?m)^\*I ', section)) >= 2:
        print('dropped', section.split()[1])
        del sections[index]
        break
else:
    sys.exit('no net with two instance pins in ' + source)
open(target, 'w').write(''.join(sections))
