import re
import sys

top, source, target = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

# PORT LIST
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'{source}: no module {top}')
names = [name.strip() for name in header.group(1).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{source}: {top} has no port {" ".join(missing)}')
kept = [name for name in names if name not in ports]

# DECLARATIONS
# The port becomes an inner wire, so its drivers stay and read nothing.
body = text[header.end():]
for port in ports:
    pattern = r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;'
    body, count = re.subn(pattern, r'\g<1>wire\g<2>' + port + ';', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no output declaration of {port}')

with open(target, 'w') as netlist:
    netlist.write(text[:header.start()] + f'module {top} (' + ', '.join(kept) + ');' + body)
