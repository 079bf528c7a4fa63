#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

import numpy

CORNERS = {"SS": (0.63, 100), "TT": (0.70, 25)}

DECK = """* {vt} inverter transfer at {corner}
.include {models}/7nm_{corner}.pm
.temp {temperature}
VDD vdd 0 {vdd}
VIN a 0 0
NM0 y a 0 0 nmos_{vt} L=2e-08 nfin=3
NM1 y a vdd vdd pmos_{vt} L=2e-08 nfin=3
.control
dc VIN 0 {vdd} 0.0005
wrdata {out} v(y)
.endc
.end
"""


# Unity-gain points of the kit's one-fin-ratio inverter (the input stage of INVx1 and of the buffers)
def transfer(folder, models, vt, corner):
    vdd, temperature = CORNERS[corner]
    out = os.path.join(folder, f"{vt}_{corner}.txt")
    deck = os.path.join(folder, f"{vt}_{corner}.sp")
    with open(deck, "w") as handle:
        handle.write(DECK.format(vt=vt, corner=corner, models=models, temperature=temperature, vdd=vdd, out=out))
    run = subprocess.run(["ngspice", "-b", deck], cwd=folder, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(out):
        sys.exit(f"noise_margin: ngspice failed on {deck}:\n{run.stdout[-500:]}{run.stderr[-500:]}")
    data = numpy.loadtxt(out)
    vin, vout = data[:, 0], data[:, 1]
    steep = numpy.where(numpy.gradient(vout, vin) < -1)[0]
    if not len(steep):
        sys.exit(f"noise_margin: {vt} at {corner} has no gain over 1")
    low, high = vin[steep[0]], vin[steep[-1]]
    return vdd, low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    models = os.path.join(arguments.pdk, "models", "ngspice")
    osdi = os.path.join(arguments.pdk, "models", "osdi", "bsimcmg.osdi")
    for path in (models, osdi):
        if not os.path.exists(path):
            sys.exit(f"noise_margin: cannot read {path}")

    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {osdi}\n")
        rows = [(vt, corner, *transfer(folder, models, vt, corner))
                for corner in CORNERS for vt in ("rvt", "lvt", "slvt")]

    with open(arguments.out, "w") as out:
        out.write(f"{'vt':5} {'corner':6} {'vdd_mV':>6} {'VIL_mV':>6} {'VIH_mV':>6} {'low_margin_mV':>13} "
                  f"{'high_margin_mV':>14}\n")
        for vt, corner, vdd, low, high in rows:
            out.write(f"{vt:5} {corner:6} {1000 * vdd:6.0f} {1000 * low:6.0f} {1000 * high:6.0f} "
                      f"{1000 * low:13.0f} {1000 * (vdd - high):14.0f}\n")
    with open(arguments.out) as handle:
        print(handle.read(), end="")


if __name__ == "__main__":
    main()
