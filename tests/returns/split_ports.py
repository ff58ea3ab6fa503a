#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def listed_sources(tree):
    lines = (tree / 'rtl' / 'files.f').read_text().splitlines()
    return [line.strip() for line in lines
            if line.strip() and not line.strip().startswith(('#', '//'))]


# The simulator merges an input port with the input port of the module above that
# feeds it, so a force on the inner port reaches every load of the outer one.
# Connecting the port through an expression gives it a net of its own, and the
# force stays inside the instance.
def split_port(text, instance, port, name):
    starts = [match.end() for match in re.finditer(r'\b%s\s*\(' % re.escape(instance), text)]
    if len(starts) != 1:
        sys.exit('split_ports: %d instances %s in %s' % (len(starts), instance, name))
    end = text.index(');', starts[0])
    block = text[starts[0]:end]
    pattern = re.compile(r'\.%s(\s*)\(\s*([A-Za-z_]\w*)\s*\)' % re.escape(port))
    connections = pattern.findall(block)
    if len(connections) != 1:
        sys.exit('split_ports: port %s of %s not connected to one net in %s' % (port, instance, name))
    block = pattern.sub(lambda match: ".%s%s(%s | 1'b0)" % (port, match.group(1), match.group(2)), block)
    return text[:starts[0]] + block + text[end:]


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: split_ports.py TREE OUT_DIR [FILE:INSTANCE.PORT ...]')
    tree = Path(sys.argv[1])
    out_dir = Path(sys.argv[2])
    edits = {}
    for spec in sys.argv[3:]:
        match = re.fullmatch(r'([\w/.]+):(\w+)\.(\w+)', spec)
        if not match:
            sys.exit('split_ports: bad port %s' % spec)
        edits.setdefault(match.group(1), []).append((match.group(2), match.group(3)))

    out_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in listed_sources(tree):
        source = tree / name
        if name not in edits:
            paths.append(str(source))
            continue
        text = source.read_text()
        for instance, port in edits.pop(name):
            text = split_port(text, instance, port, name)
        copy = out_dir / Path(name).name
        copy.write_text(text)
        paths.append(str(copy))
    if edits:
        sys.exit('split_ports: not in %s: %s' % (tree / 'rtl' / 'files.f', ' '.join(edits)))
    print('\n'.join(paths))


if __name__ == '__main__':
    main()
