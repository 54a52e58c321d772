# usage: python3 scripts/net_changes.py START.def FINAL.def [CHANGED.txt]
# nets of FINAL.def against START.def, by the text of each net in the NETS section: new, removed, and kept nets
# whose routing differs, with those among them whose connections differ; CHANGED.txt receives the names of the kept
# nets whose routing differs. The text of a net's routing changes with any wire, via or patch, so the sum of the
# three counts comes near sign-off's nets_rerouted figure without being it (run r20: 5,978 here, 5,959 there);
# used to follow the ECO's steps, never in place of sign-off's figure
import sys


def nets(path):
    routing = {}
    connections = {}
    with open(path) as handle:
        inside = False
        name = None
        text = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name:
                joined = " ".join(text)
                start = joined.find("+ ROUTED")
                routing[name] = joined[start:] if start >= 0 else ""
                connections[name] = joined[:start] if start >= 0 else joined
                name = None
    if not inside or not routing:
        sys.exit(f"net_changes: no NETS section in {path}")
    return routing, connections


start_routing, start_connections = nets(sys.argv[1])
final_routing, final_connections = nets(sys.argv[2])
new = [name for name in final_routing if name not in start_routing]
removed = [name for name in start_routing if name not in final_routing]
differ = [name for name in final_routing if name in start_routing and final_routing[name] != start_routing[name]]
connected = [name for name in differ if final_connections[name] != start_connections[name]]
print(f"net_changes: new {len(new)}, removed {len(removed)}, routing differs {len(differ)} ({len(connected)} of them "
      f"with other connections), sum {len(new) + len(removed) + len(differ)}")
if len(sys.argv) > 3:
    with open(sys.argv[3], "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(differ)))
