#!/usr/bin/env python3
import argparse
import hashlib
import sys

SECTIONS_SAME = ('COMPONENTS', 'PINS', 'SPECIALNETS')
DESCRIPTION = 'Puts the entries of the listed nets from a scratch DEF in place of theirs in a base DEF.'


def net_entries(lines):
    """Maps each net's name to its entry (list of lines) in the NETS section."""
    entries = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith('- ') and current is None:
            name = stripped.split()[1]
            current = [line]
        elif current is not None:
            current.append(line)
        else:
            raise ValueError(f'unparsed line in NETS: {line.rstrip()}')
        if stripped.endswith(';'):
            entries[name] = current
            current = None
    if current is not None:
        raise ValueError('the NETS section ends inside an entry')
    return entries


def section(lines, name):
    inside = False
    found = []
    for line in lines:
        if line.startswith(name + ' '):
            inside = True
        if inside:
            found.append(line)
        if line.startswith('END ' + name):
            return found
    raise ValueError(f'no {name} section')


# The changed nets may carry a rule of their own, which the scratch DEF adds
# after the base's rules.
def rules(lines):
    entries = []
    for line in section(lines, 'NONDEFAULTRULES')[1:-1]:
        if line.strip().startswith('- '):
            entries.append([])
        entries[-1].append(line)
    return entries


def section_digest(lines, section):
    digest = hashlib.sha256()
    inside = False
    found = False
    for line in lines:
        if line.startswith(section + ' '):
            inside = found = True
        if inside:
            digest.update(line.encode())
        if line.startswith('END ' + section):
            inside = False
    if not found:
        raise ValueError(f'no {section} section')
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument('base')
    parser.add_argument('scratch')
    parser.add_argument('nets', help='file with one net name a line, as the DEF spells it')
    parser.add_argument('out')
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        print('def_splice: ERROR no nets are listed')
        return 1
    base = open(args.base).readlines()
    scratch = open(args.scratch).readlines()

    problems = []
    for name in SECTIONS_SAME:
        if section_digest(base, name) != section_digest(scratch, name):
            problems.append(f"the {name} sections differ")
    base_rules = rules(base)
    scratch_rules = rules(scratch)
    if scratch_rules[:len(base_rules)] != base_rules:
        problems.append("the scratch DEF does not keep the base's non-default rules")
    scratch_entries = net_entries(scratch)
    base_entries = net_entries(base)
    for name in names:
        if name not in scratch_entries:
            problems.append(f'net {name} is not in the scratch DEF')
        elif '+ ROUTED' not in ''.join(scratch_entries[name]):
            problems.append(f'net {name} has no wiring in the scratch DEF')
        if name not in base_entries:
            problems.append(f'net {name} is not in the base DEF')
    if set(scratch_entries) != set(base_entries):
        problems.append('the two DEFs have different nets')
    if problems:
        for problem in problems:
            print(f'def_splice: ERROR {problem}')
        return 1

    wanted = set(names)
    out = []
    inside = False
    skipping = False
    in_rules = False
    replaced = 0
    for line in base:
        if line.startswith('NONDEFAULTRULES '):
            out.extend(section(scratch, 'NONDEFAULTRULES'))
            in_rules = True
            continue
        if in_rules:
            in_rules = not line.startswith('END NONDEFAULTRULES')
            continue
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            inside = False
        if inside and not skipping:
            stripped = line.strip()
            if stripped.startswith('- ') and stripped.split()[1] in wanted:
                name = stripped.split()[1]
                out.extend(scratch_entries[name])
                replaced += 1
                skipping = not stripped.endswith(';')
                continue
        elif skipping:
            if line.strip().endswith(';'):
                skipping = False
            continue
        out.append(line)
    if replaced != len(wanted):
        print(f'def_splice: ERROR replaced {replaced} entries for {len(wanted)} nets')
        return 1
    with open(args.out, 'w') as file:
        file.writelines(out)
    added = len(scratch_rules) - len(base_rules)
    print(f'def_splice: {replaced} nets and {added} non-default rules spliced into {args.out}; '
          f'{len(base)} lines before, {len(out)} after')
    return 0


if __name__ == '__main__':
    sys.exit(main())
