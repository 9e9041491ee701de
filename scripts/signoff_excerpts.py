#!/usr/bin/env python3
"""Writes the excerpts in runs/signoff/ from the logs of a make signoff run."""
import argparse
import pathlib
import re
import sys

CONFIGS = ["bpr_slice", "bpr_lease", "bpr_top", "bpr_slice_b", "bpr_top_b",
           "bpr_slice_ghz", "bpr_lease_ghz", "bpr_top_ghz", "bpr_slice_b_ghz", "bpr_top_b_ghz"]
CHECK_STEPS = ["checks", "channels", "checks_stepping_b", "stacked_drop", "stacked_drop_ghz"]

# command lines that make echoes, which the excerpt leaves out
COMMAND = re.compile(r"^(make\[|python3 |mkdir |printf |cd |rm |test |[A-Z_]+=\S* )")


def read(path):
    if not path.is_file():
        sys.exit(f"signoff_excerpts: {path} is missing")
    return path.read_text().splitlines()


def write_bars(folder, release, commit, out):
    text = [f"Excerpt of the release bars (signoff run --release) of release {release}, run one at a time "
            f"after the clean make signoff of commit {commit} in the same checkout: each check and the "
            f"verdict (notes and the figures line left out)."]
    tag = release.replace(".", "_")
    for config in CONFIGS:
        lines = read(folder / f"release_{tag}_{config}.log")
        kept = [line for line in lines if line and not line[0].isspace() and not line.startswith("figures:")]
        if not kept or not kept[-1].startswith("SIGNOFF "):
            sys.exit(f"signoff_excerpts: release bars of {config}: no verdict in the last line")
        text += [""] + kept
    (out / f"release_bars_{release}.txt").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the run's build/signoff_all folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", default="runs/signoff")
    parser.add_argument("--bars", help="folder of the release bars' logs, release_NAME_CONFIG.log")
    parser.add_argument("--release", help="the release's name, for the bars' excerpt")
    args = parser.parse_args()
    if args.bars:
        write_bars(pathlib.Path(args.bars), args.release, args.commit, pathlib.Path(args.out))
        return
    logs = pathlib.Path(args.logs)
    out = pathlib.Path(args.out)

    for config in CONFIGS:
        lines = read(logs / f"signoff_{config}.log")
        kept = [line for line in lines if line and not line[0].isspace()]
        if not kept or not kept[-1].startswith("SIGNOFF "):
            sys.exit(f"signoff_excerpts: {config}: no verdict in the last line")
        head = (f"Excerpt of the whole sign-off run of {config} in make signoff from a clean checkout "
                f"of commit {args.commit} (SIGNOFF_RECORD=1): each check, the figures and the verdict.")
        (out / f"{config}.txt").write_text("\n".join([head] + kept) + "\n")

    text = [f"Excerpt of the project's own checks in make signoff from a clean checkout of commit "
            f"{args.commit} (make checks CHECK_STAGE=final, make check-channels, make checks-b, the "
            f"stacked IR drop at both grades): the checks' result lines, without the commands."]
    for step in CHECK_STEPS:
        lines = read(logs / f"{step}.log")
        text += ["", f"== {step}"] + [line for line in lines if line.strip() and not COMMAND.match(line)]
    (out / "checks.txt").write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
