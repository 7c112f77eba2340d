#!/usr/bin/env python3
# Feed points of the sign-off configuration against the power stage's

import sys
import tomllib

config_path, stage_path = sys.argv[1], sys.argv[2]
with open(config_path, "rb") as stream:
    config = tomllib.load(stream)["power"]["sources"]
with open(stage_path, "rb") as stream:
    stage = tomllib.load(stream)["power"]["sources"]

print(f"sources: {config_path} against {stage_path}")
failed = False
for net in sorted(set(config) | set(stage)):
    wanted = sorted(map(tuple, stage.get(net, [])))
    given = sorted(map(tuple, config.get(net, [])))
    if wanted == given:
        print(f"PASS {net}: {len(given)} feed points")
    else:
        failed = True
        missing = len(set(wanted) - set(given))
        extra = len(set(given) - set(wanted))
        print(f"FAIL {net}: {len(given)} feed points in the configuration, {len(wanted)} from the power stage, "
              f"{missing} missing and {extra} not on a bump")
sys.exit(1 if failed else 0)
