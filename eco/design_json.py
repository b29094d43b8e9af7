import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--rtl-from", help="take the RTL files from this folder instead, for a bench of another RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl_prefix = args.rtl_from if args.rtl_from is not None else args.prefix
    design["files"] = [path if rtl_prefix == "." else f"{rtl_prefix}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{args.prefix}/{path}" for path in bench["files"]]
    bench["data"] = [f"{args.prefix}/{path}" for path in bench["data"]]
    design["model"] = f"{args.prefix}/{design['model']}"
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
