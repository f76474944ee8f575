# Gate-level netlist for simulation

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_module(path):
    """Name, ports as (direction, width, name), and body of the netlist's module."""
    text = path.read_text()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return module.group(1), ports, body


def write_sources(netlist, models, out_dir, bench):
    """Copy the netlist with every cell on its RVT model, and list it with the models and the bench."""
    # The threshold flavours share one function, and the kit models only the RVT cells.
    text = netlist.read_text()
    (out_dir / "netlist.v").write_text(re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text))
    files = sorted(str(path) for path in models.glob("asap7sc7p5t_*.v"))
    files += sorted(str(path) for path in (ROOT / "rtl" / "models").glob("*.sv"))
    files += [str(out_dir / "netlist.v"), str(out_dir / bench)]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")
