#!/usr/bin/env python3
"""Puts the feed points that scripts/power/bumps.tcl wrote into signoff/mrd.toml.

Usage: bumps_config.py BUMPS_TOML CONFIG

The [power] table of CONFIG must already hold one sources.VDD and one sources.VSS list; both are
replaced by those of BUMPS_TOML. Fails when either list is missing or empty in either file.
"""
import re
import sys


def lists(text, where):
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"^sources\.%s = \[\n(.*?)^\]\n" % net, text, re.S | re.M)
        if not match or not match.group(1).strip():
            sys.exit("BUMPS FAIL: no sources.%s list in %s" % (net, where))
        found[net] = match
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    bumps_path, config_path = sys.argv[1:]
    bumps = open(bumps_path).read()
    config = open(config_path).read()
    new = lists(bumps, bumps_path)
    lists(config, config_path)
    for net in ("VDD", "VSS"):
        old = lists(config, config_path)[net]
        config = config[:old.start()] + new[net].group(0) + config[old.end():]
    open(config_path, "w").write(config)
    print("BUMPS CONFIG: %s now holds the feed points of %s" % (config_path, bumps_path))


if __name__ == "__main__":
    main()
