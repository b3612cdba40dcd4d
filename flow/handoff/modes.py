#!/usr/bin/env python3
import os
import pathlib
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: modes.py CONFIG.toml OUTPUT_FOLDER")
    config = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    if not config.is_file():
        sys.exit(f"modes: no configuration at {config}")
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)

    # paths count from the project's root and may name [vars] entries or $FLOW_HOME
    variables = dict(os.environ)
    variables.update({name: str(value) for name, value in settings.get("vars", {}).items()})
    modes = settings.get("mode", [])
    if not modes:
        sys.exit(f"modes: {config} has no [[mode]]")

    output.mkdir(parents=True, exist_ok=True)
    missing = []
    for mode in modes:
        lines = []
        for name in mode.get("sdc", []):
            expanded = name
            for key, value in sorted(variables.items(), key=lambda item: -len(item[0])):
                expanded = expanded.replace(f"${key}", value)
            path = pathlib.Path(expanded)
            if not path.is_absolute():
                path = pathlib.Path.cwd() / path
            if not path.is_file():
                missing.append(f"{mode['name']}: {name}")
                continue
            lines.append(f"source {path.resolve()}\n")
        if not lines:
            missing.append(f"{mode['name']}: no SDC")
        (output / f"{mode['name']}.sdc").write_text("".join(lines))
        print(f"modes: {mode['name']} reads {len(lines)} file(s) from {config}")
    if missing:
        sys.exit(f"modes: missing in {config}: " + ", ".join(missing))


if __name__ == "__main__":
    main()
