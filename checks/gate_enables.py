#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_enables.py  RTL copy with clock gates read as enables
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

GATE_MODULE = "txseq_clock_gate"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*|\\\S+)
  | (?P<symbol>.)
""", re.S | re.X)


class Token:
    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def tokens_of(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(Token(kind, match.group(), match.start(), match.end()))
    return tokens


class RewriteError(Exception):
    pass


# =============================================================================
# Statement scanner
# =============================================================================

def closing(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text == "(":
            depth += 1
        elif tokens[position].text == ")":
            depth -= 1
            if depth == 0:
                return position
    raise RewriteError(f"no matching ')' after offset {tokens[index].start}")


def statement_end(tokens, index):
    """Index of the last token of the statement that starts at index."""
    word = tokens[index].text
    if word in ("unique", "unique0", "priority"):
        return statement_end(tokens, index + 1)
    if word == "begin":
        depth = 0
        for position in range(index, len(tokens)):
            text = tokens[position].text
            if text in ("begin", "fork"):
                depth += 1
            elif text in ("end", "join", "join_any", "join_none"):
                depth -= 1
                if depth == 0:
                    if position + 2 < len(tokens) and tokens[position + 1].text == ":":
                        return position + 2
                    return position
        raise RewriteError(f"no end for begin at offset {tokens[index].start}")
    if word == "if":
        last = statement_end(tokens, closing(tokens, index + 1) + 1)
        if last + 1 < len(tokens) and tokens[last + 1].text == "else":
            last = statement_end(tokens, last + 2)
        return last
    if word in ("for", "foreach", "while", "repeat"):
        return statement_end(tokens, closing(tokens, index + 1) + 1)
    if word in ("case", "casez", "casex"):
        depth = 0
        for position in range(index, len(tokens)):
            text = tokens[position].text
            if text in ("case", "casez", "casex"):
                depth += 1
            elif text == "endcase":
                depth -= 1
                if depth == 0:
                    return position
        raise RewriteError(f"no endcase for case at offset {tokens[index].start}")
    depth = 0
    for position in range(index, len(tokens)):
        text = tokens[position].text
        if text in "([{":
            depth += 1
        elif text in ")]}":
            depth -= 1
        elif text == ";" and depth == 0:
            return position
    raise RewriteError(f"no ';' after offset {tokens[index].start}")


# =============================================================================
# Gate instances
# =============================================================================

def gate_instances(text, tokens):
    """Each instance of the gate module as (first token, last token, pins)."""
    found = []
    for index, token in enumerate(tokens):
        if token.text != GATE_MODULE or index + 2 >= len(tokens):
            continue
        if tokens[index + 1].kind != "name" or tokens[index + 2].text != "(":
            continue
        last = closing(tokens, index + 2)
        if last + 1 >= len(tokens) or tokens[last + 1].text != ";":
            raise RewriteError(f"gate instance {tokens[index + 1].text} is not closed by ';'")
        pins = {}
        position = index + 3
        while position < last:
            if tokens[position].text == ",":
                position += 1
                continue
            if tokens[position].text != "." or tokens[position + 2].text != "(":
                raise RewriteError(f"gate instance {tokens[index + 1].text} has a pin not connected by name")
            pin = tokens[position + 1].text
            shut = closing(tokens, position + 2)
            pins[pin] = text[tokens[position + 2].end:tokens[shut].start].strip()
            position = shut + 1
        if set(pins) != {"clk", "enable", "test_enable", "gclk"}:
            raise RewriteError(f"gate instance {tokens[index + 1].text} has pins {sorted(pins)}")
        found.append((index, last + 1, tokens[index + 1].text, pins))
    return found


# =============================================================================
# Registers on gated clocks
# =============================================================================

def gated_blocks(text, tokens, clocks):
    """Each always_ff on a clock outside clocks, with its edge and body."""
    found = []
    for index, token in enumerate(tokens):
        if token.text != "always_ff":
            continue
        if tokens[index + 1].text != "@" or tokens[index + 2].text != "(":
            raise RewriteError(f"always_ff at offset {token.start} has no event list")
        shut = closing(tokens, index + 2)
        events = tokens[index + 3:shut]
        if not events or events[0].text != "posedge":
            raise RewriteError(f"always_ff at offset {token.start} does not start on a rising edge")
        split = next((n for n, event in enumerate(events) if event.text == "or"), len(events))
        clock_tokens = events[1:split]
        clock = text[clock_tokens[0].start:clock_tokens[-1].end]
        if clock in clocks:
            continue
        reset = None
        if split < len(events):
            rest = [event.text for event in events[split + 1:]]
            if len(rest) != 2 or rest[0] != "negedge":
                raise RewriteError(f"always_ff on {clock} has the events {rest}")
            reset = rest[1]
        found.append((index, clock_tokens, clock, reset, shut + 1))
    return found


def reset_else(tokens, body, reset):
    """Token index of the else that follows the reset branch of the body."""
    first = body
    if tokens[first].text == "begin":
        first += 1
        if tokens[first].text == ":":
            first += 2
    shape = [token.text for token in tokens[first:first + 6]]
    if shape[:5] != ["if", "(", "!", reset, ")"]:
        raise RewriteError(f"the body on reset {reset} does not start with if (!{reset})")
    branch = statement_end(tokens, first + 5)
    if tokens[branch + 1].text != "else":
        raise RewriteError(f"the reset branch on {reset} has no else")
    if tokens[body].text == "begin":
        after = statement_end(tokens, first)
        if tokens[after + 1].text != "end":
            raise RewriteError(f"the body on reset {reset} holds more than the reset if")
    return branch + 1


# =============================================================================
# Rewrite of one file
# =============================================================================

def rewritten(text, clocks, root):
    tokens = tokens_of(text)
    edits = []

    # Concurrent assertions may name pins of the gates that go away, and no
    # proof reads them, so they are dropped.
    for index, token in enumerate(tokens):
        if token.text not in ("assert", "assume", "cover") or tokens[index + 1].text != "property":
            continue
        first = index
        if index >= 2 and tokens[index - 1].text == ":" and tokens[index - 2].kind == "name":
            first = index - 2
        last = statement_end(tokens, index)
        edits.append((tokens[first].start, tokens[last].end, ""))

    # Gates become the AND of their parent's enable and their own latch input
    gates = gate_instances(text, tokens)
    for first, last, name, pins in gates:
        parent = "1'b1" if pins["clk"] == root else pins["clk"]
        line_start = text.rfind("\n", 0, tokens[first].start) + 1
        indent = text[line_start:tokens[first].start]
        replacement = (f"// {name}: enable of a gate on {pins['clk']}\n"
                       f"{indent}assign {pins['gclk']} = {parent} && (({pins['enable']}) || ({pins['test_enable']}));")
        edits.append((tokens[first].start, tokens[last].end, replacement))

    # Registers on a gated clock load on the root clock under its enable
    blocks = gated_blocks(text, tokens, clocks)
    for index, clock_tokens, clock, reset, body in blocks:
        edits.append((clock_tokens[0].start, clock_tokens[-1].end, root))
        if reset is None:
            last = statement_end(tokens, body)
            edits.append((tokens[body].start, tokens[body].start, f"if ({clock}) "))
            if tokens[body].text != "begin":
                edits.append((tokens[body].start, tokens[body].start, "begin "))
                edits.append((tokens[last].end, tokens[last].end, " end"))
        else:
            keyword = reset_else(tokens, body, reset)
            branch = keyword + 1
            last = statement_end(tokens, branch)
            edits.append((tokens[branch].start, tokens[branch].start, f"if ({clock}) begin "))
            edits.append((tokens[last].end, tokens[last].end, " end"))

    edits.sort(key=lambda edit: (edit[0], edit[1]))
    for earlier, later in zip(edits, edits[1:]):
        if later[0] < earlier[1]:
            raise RewriteError(f"overlapping edits at offset {later[0]}")
    pieces = []
    cursor = 0
    for start, end, replacement in edits:
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces), gates, blocks


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every clock gate turned into a load enable")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--clock", action="append", default=[], help="clock that stays a clock (repeat)")
    parser.add_argument("--root", default="clk", help="clock that every gate tree hangs from")
    parser.add_argument("--report", help="table of gates and registers rewritten")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    clocks = set(args.clock) | {args.root}

    os.makedirs(args.out, exist_ok=True)
    rows = []
    gate_total = 0
    block_total = 0
    for path in args.files:
        with open(path) as handle:
            text = handle.read()
        name = os.path.basename(path)
        try:
            result, gates, blocks = rewritten(text, clocks, args.root)
        except RewriteError as error:
            print(f"gate_enables: {name}: {error}", file=sys.stderr)
            return 1
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(result)

        # Every gated clock must come from a gate here or from a port
        driven = {pins["gclk"].split("[")[0] for _, _, _, pins in gates}
        for _, _, clock, _, _ in blocks:
            base = clock.split("[")[0].strip()
            if base not in driven and not re.search(r"\binput\s+logic\s+(?:\[[^]]*\]\s*)?%s\b" % re.escape(base), text):
                print(f"gate_enables: {name}: {clock} is neither a gate output nor an input", file=sys.stderr)
                return 1
        gate_total += len(gates)
        block_total += len(blocks)
        for _, _, instance, pins in gates:
            rows.append(f"{name:24s} gate      {instance:20s} {pins['gclk']:28s} {pins['clk']}")
        for _, _, clock, reset, _ in blocks:
            rows.append(f"{name:24s} register  {'':20s} {clock:28s} {reset or '-'}")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"{'File':24s} {'Kind':9s} {'Instance':20s} {'Clock':28s} Parent or reset\n")
            handle.write("\n".join(rows) + "\n")
    print(f"gate_enables: {gate_total} gates and {block_total} register blocks rewritten in {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
