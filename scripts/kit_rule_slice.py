#!/usr/bin/env python3
"""Usage: kit_rule_slice.py DECK OUT RULE [RULE ...]
       kit_rule_slice.py DECK --list
"""

import re
import sys

ASSIGN = re.compile(r"^\s*([A-Za-z_]\w*)\s*=(?!=)\s*(.*)$")
LAYER = re.compile(r"=\s*source\.(polygons|labels|edges)\(")
RULE_START = re.compile(r"^\s*->\s*(\(.*\))?\s*do\s*$")
RULE_END = re.compile(r"^\s*end\.\(\)")
OUTPUT = re.compile(r'\boutput\("([^"]+)"')
IF_LINE = re.compile(r"^\s*if\s+\$\w+\s*$")
END_LINE = re.compile(r"^\s*end\s*$")
WORD = re.compile(r"\b[A-Za-z_]\w*\b")
STRING = re.compile(r'"[^"]*"')
CLOSING = re.compile(r'^\s*puts\("Number of DRC errors')


def fail(message):
    print(f"kit_rule_slice: {message}", file=sys.stderr)
    sys.exit(2)


def balance(text):
    """Open round and square brackets left after a line (strings removed)."""
    text = STRING.sub('""', text)
    return text.count("(") + text.count("[") - text.count(")") - text.count("]")


# The copy keeps the deck's set-up and layer definitions, the derived layers that the named rules read (directly
# or through other derived layers) in the deck's order, the rules' blocks and the closing lines. No kept statement
# is changed, so a rule computes what it computes in the whole deck with the same switches. A rule block inside
# 'if $switch' is kept as if the switch were on. Anything that the parser does not know fails the run.
def parse(lines):
    """Splits the deck into set-up, body statements and closing lines."""
    last_layer = max((i for i, line in enumerate(lines) if LAYER.search(line)), default=None)
    if last_layer is None:
        fail("no layer definitions (source.polygons) found in the deck")
    closing = next((i for i, line in enumerate(lines) if CLOSING.match(line)), None)
    if closing is None or closing < last_layer:
        fail("the deck's closing count line was not found after its layer definitions")
    head = lines[: last_layer + 1]
    tail = lines[closing:]
    statements = []  # (kind, name, text lines)
    i = last_layer + 1
    while i < closing:
        line = lines[i]
        if not line.strip() or line.lstrip().startswith("#"):
            i += 1
            continue
        if RULE_START.match(line):
            j = i
            while j < closing and not RULE_END.match(lines[j]):
                j += 1
            if j == closing:
                fail(f"line {i + 1}: a rule block without its output line")
            names = OUTPUT.findall("\n".join(lines[i : j + 1]))
            if not names:
                fail(f"line {i + 1}: a rule block that writes no rule")
            statements.append(("rule", tuple(dict.fromkeys(names)), lines[i : j + 1]))
            i = j + 1
            continue
        match = ASSIGN.match(line)
        if match:
            j = i
            depth = balance(line)
            while depth > 0 and j + 1 < closing:
                j += 1
                depth += balance(lines[j])
            if depth != 0:
                fail(f"line {i + 1}: an assignment whose brackets do not close")
            statements.append(("layer", match.group(1), lines[i : j + 1]))
            i = j + 1
            continue
        if IF_LINE.match(line) or END_LINE.match(line):
            i += 1
            continue
        fail(f"line {i + 1}: a statement that is neither a derived layer nor a rule: {line.strip()[:80]}")
    return head, statements, tail


def words(text_lines):
    text = STRING.sub('""', "\n".join(text_lines))
    return set(WORD.findall(text))


def main(argv):
    if len(argv) == 3 and argv[2] == "--list":
        _, statements, _ = parse(open(argv[1]).read().split("\n"))
        for kind, names, _ in statements:
            if kind == "rule":
                print("\n".join(names))
        return 0
    if len(argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    deck, out, wanted = argv[1], argv[2], argv[3:]
    lines = open(deck).read().split("\n")
    head, statements, tail = parse(lines)
    # a rule name may be written by more than one block, and a block may write more than one rule
    blocks = [(names, text) for kind, names, text in statements if kind == "rule"]
    missing = [rule for rule in wanted if not any(rule in names for names, _ in blocks)]
    if missing:
        fail("not in the deck: " + ", ".join(missing))
    chosen = [text for names, text in blocks if set(names) & set(wanted)]
    extra = sorted({name for names, text in blocks if set(names) & set(wanted) for name in names} - set(wanted))
    if extra:
        print("kit_rule_slice: also kept, written by the same blocks: " + ", ".join(extra))
    layers = {}
    order = []
    for kind, name, text in statements:
        if kind == "layer":
            layers.setdefault(name, []).append(text)
            order.append((name, text))
    needed = set()
    stack = [w for text in chosen for w in words(text) if w in layers]
    while stack:
        name = stack.pop()
        if name in needed:
            continue
        needed.add(name)
        for text in layers[name]:
            stack.extend(w for w in words([ASSIGN.match(text[0]).group(2)] + text[1:]) if w in layers)
    kept = [text for name, text in order if name in needed]
    with open(out, "w") as channel:
        channel.write("# Written by scripts/kit_rule_slice.py from " + deck + " for rules: " + " ".join(wanted) + "\n")
        channel.write("\n".join(head) + "\n")
        for text in kept:
            channel.write("\n".join(text) + "\n")
        for text in chosen:
            channel.write("\n".join(text) + "\n")
        channel.write("\n".join(tail))
    print(f"kit_rule_slice: {len(wanted)} rules in {len(chosen)} blocks, {len(kept)} of {len(order)} derived layers kept -> {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
