"""Sign-off's bump sources against the ones that the power-grid stage draws.

The top's power-grid stage writes the bump sources of its landing to
build/sds/reports/bump_sources.toml. The sign-off configuration holds a copy
between the lines '# bump sources begin' and '# bump sources end'.

    python3 scripts/bump_sources.py check GENERATED CONFIG
    python3 scripts/bump_sources.py write GENERATED CONFIG

check exits 1 when either file or block is missing or the points differ;
write replaces the copy in the configuration with the generated block.
"""
import sys
import tomllib

BEGIN = "# bump sources begin"
END = "# bump sources end"


def block(text, name):
    lines = text.splitlines()
    try:
        start = lines.index(BEGIN)
        stop = lines.index(END)
    except ValueError:
        sys.exit(f"bump sources: {name} has no '{BEGIN}' ... '{END}' block")
    return start, stop, "\n".join(lines[start + 1:stop])


def points(text, name):
    table = tomllib.loads(text)
    sources = table.get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        sys.exit(f"bump sources: {name} gives sources for {sorted(sources)}, not VDD and VSS")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources[net]) for net in sources}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, generated_path, config_path = sys.argv[1:]
    generated = open(generated_path).read()
    config = open(config_path).read()
    start, stop, copy = block(config, config_path)
    if action == "write":
        lines = config.splitlines()
        body = [line for line in generated.splitlines() if not line.startswith("#")]
        lines[start + 1:stop] = body
        open(config_path, "w").write("\n".join(lines) + "\n")
        print(f"bump sources: {config_path} rewritten from {generated_path}")
        return
    want = points(generated, generated_path)
    have = points(copy, config_path)
    for net in ("VDD", "VSS"):
        if want[net] != have[net]:
            missing = len(set(want[net]) - set(have[net]))
            extra = len(set(have[net]) - set(want[net]))
            sys.exit(f"bump sources: {net} differs, {missing} points drawn but not in the configuration, {extra} not drawn")
        print(f"bump sources: {net} {len(want[net])} points as drawn")


main()
