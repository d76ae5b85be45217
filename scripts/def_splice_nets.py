#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

SECTIONS_SAME = ('NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS')
DESCRIPTION = ('Puts the entries of the listed nets from a scratch DEF in place of theirs in a base DEF, '
               'and adds those that the base does not have.')


class SpliceError(Exception):
    pass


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
            raise SpliceError(f'unparsed line in NETS: {line.rstrip()}')
        if stripped.endswith(';'):
            entries[name] = current
            current = None
    if current is not None:
        raise SpliceError('the NETS section ends inside an entry')
    return entries


def section_digest(lines, section):
    digest = hashlib.sha256()
    inside = False
    for line in lines:
        if line.startswith(section + ' '):
            inside = True
        if inside:
            digest.update(line.encode())
        if line.startswith('END ' + section):
            inside = False
    return digest.hexdigest()


def pin_count(entry):
    return len(re.findall(r'\(\s*\S+\s+\S+\s*\)', entry[0] + ''.join(
        line for line in entry[1:] if not line.lstrip().startswith(('+', 'NEW')))))


def splice(base, scratch, names):
    problems = []
    for name in SECTIONS_SAME:
        if section_digest(base, name) != section_digest(scratch, name):
            problems.append(f'the {name} sections differ')
    base_entries = net_entries(base)
    scratch_entries = net_entries(scratch)
    added = [name for name in names if name not in base_entries]
    for name in names:
        if name not in scratch_entries:
            problems.append(f'net {name} is not in the scratch DEF')
        elif '+ ROUTED' not in ''.join(scratch_entries[name]) and pin_count(scratch_entries[name]) > 1:
            problems.append(f'net {name} has no wiring in the scratch DEF')
    if set(scratch_entries) != set(base_entries) | set(added):
        problems.append('the scratch DEF has nets other than the base\'s and the listed new ones')
    if problems:
        raise SpliceError('; '.join(problems))

    wanted = set(names)
    out = []
    inside = False
    skipping = False
    replaced = 0
    for line in base:
        if line.startswith('NETS '):
            inside = True
            out.append(f'NETS {len(base_entries) + len(added)} ;\n')
            continue
        if line.startswith('END NETS'):
            inside = False
            for name in added:
                out.extend(scratch_entries[name])
        if skipping:
            skipping = not line.strip().endswith(';')
            continue
        if inside:
            stripped = line.strip()
            if stripped.startswith('- ') and stripped.split()[1] in wanted:
                out.extend(scratch_entries[stripped.split()[1]])
                replaced += 1
                skipping = not stripped.endswith(';')
                continue
        out.append(line)
    if replaced + len(added) != len(wanted):
        raise SpliceError(f'replaced {replaced} and added {len(added)} entries for {len(wanted)} nets')
    return out, replaced, len(added)


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument('base')
    parser.add_argument('scratch')
    parser.add_argument('nets', help='file with one net name a line, as the DEF spells it')
    parser.add_argument('out')
    args = parser.parse_args()

    names = list(dict.fromkeys(line.strip() for line in open(args.nets) if line.strip()))
    if not names:
        print('def_splice_nets: ERROR no nets are listed')
        return 1
    base = open(args.base).readlines()
    scratch = open(args.scratch).readlines()
    try:
        out, replaced, added = splice(base, scratch, names)
    except SpliceError as error:
        print(f'def_splice_nets: ERROR {error}')
        return 1
    with open(args.out, 'w') as file:
        file.writelines(out)
    print(f'def_splice_nets: {replaced} nets replaced and {added} added in {args.out}; '
          f'{len(base)} lines before, {len(out)} after')
    return 0


if __name__ == '__main__':
    sys.exit(main())
