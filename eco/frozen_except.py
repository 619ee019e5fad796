"""The [frozen] except list of the ECO's sign-off configuration, from the ECO script's own records.

    python3 eco/frozen_except.py print SWEPT        the TOML lines of the list, to paste into the configuration
    python3 eco/frozen_except.py check SWEPT TOML   fails unless the configuration lists exactly these cells

SWEPT is eco_swept.txt of the ECO's folder (a swept cell and its master on each line). The list holds the
swept cells by name and the added registers by pattern; nothing else may differ from the release's layout.
"""
import sys
import tomllib

# the registers that release 1.1 adds, all of them new flops on the existing clock tree
ADDED = ["u_config.tx_parity_*", "u_config.u_tx_parity_sync.*", "u_fab_tx.check*"]


def swept(path):
    names = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}: cannot read the line {line!r}")
            names.append(fields[0].replace("\\[", "[").replace("\\]", "]"))
    if not names:
        sys.exit(f"{path} lists no swept cell")
    return sorted(names)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "print":
        names = ADDED + swept(sys.argv[2])
        print("except = [")
        for index in range(0, len(names), 6):
            print("  " + ", ".join(f'"{name}"' for name in names[index:index + 6]) + ",")
        print("]")
        return
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        with open(sys.argv[3], "rb") as file:
            listed = tomllib.load(file).get("frozen", {}).get("except")
        if listed is None:
            sys.exit(f"{sys.argv[3]} has no [frozen] except list")
        wanted = ADDED + swept(sys.argv[2])
        missing = sorted(set(wanted) - set(listed))
        extra = sorted(set(listed) - set(wanted))
        if missing or extra:
            sys.exit(f"[frozen] except of {sys.argv[3]} differs from the ECO: "
                     f"{len(missing)} missing ({missing[:5]}), {len(extra)} not swept or added ({extra[:5]})")
        print(f"[frozen] except lists the {len(wanted) - len(ADDED)} swept cells and the added registers, as the ECO made them")
        return
    sys.exit(__doc__)


main()
