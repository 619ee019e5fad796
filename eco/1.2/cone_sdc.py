import sys

times_path, sdc_path, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
PERIOD = 2000.0

# Arrivals and required times come from the routed layout of 1.1, in ps from the launching edge. The
# wires to and between the spares are not known yet, so the mapping must meet the required times with
# the margin given.
with open(sdc_path, "w") as sdc:
    sdc.write(f"create_clock -name layout -period {PERIOD}\n")
    for line in open(times_path):
        port, kind, value = line.split()
        if kind == "arrival":
            sdc.write(f"set_input_delay -clock layout {float(value):.1f} [get_ports {port}]\n")
        elif kind == "required":
            sdc.write(f"set_output_delay -clock layout {PERIOD - float(value) + margin:.1f} [get_ports {port}]\n")
        else:
            sys.exit(f"unknown line in {times_path}: {line.strip()}")
