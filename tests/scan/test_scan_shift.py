import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")
NETLIST = os.path.join(ROOT, "build", "rmdec", "final", "final.v")
CHAINS = os.path.join(ROOT, "build", "rmdec", "scan_stitch", "chains.txt")
OUT = os.path.join(ROOT, "build", "rmdec", "scan_shift", "test")


def run_check(netlist, name):
    out = os.path.join(OUT, name)
    result = subprocess.run([sys.executable, CHECK, "--netlist", netlist, "--chains", CHAINS, "--out", out],
                            capture_output=True, text=True, timeout=1800, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def chain_members(chain):
    members = []
    for line in open(CHAINS):
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain):
            members.append(fields[2])
    assert members, f"chain {chain} is not in {CHAINS}"
    return members


def instance_span(text, name):
    match = re.search(rf"^ \w+ \\?{re.escape(name)}\s+\(.*?\);", text, re.M | re.S)
    assert match, f"instance {name} not found"
    return match.start(), match.end()


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\((\\\S+ |[^)]*)\)", lambda _: f".{pin}({net})", text[start:end])
    assert count == 1, f"{name} has no pin {pin}"
    return text[:start] + statement + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(rf"\.{pin}\((\\\S+ |[^)]*)\)", text[start:end]).group(1)


def doctored(name, edit):
    assert os.path.exists(NETLIST), f"{NETLIST} is missing: run the flow up to final first"
    assert os.path.exists(CHAINS), f"{CHAINS} is missing: run the flow up to scan_stitch first"
    text = open(NETLIST).read()
    changed = edit(text)
    assert changed != text, "the edit did not change the netlist"
    path = os.path.join(OUT, name, "doctored.v")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def chain_line(output, chain):
    match = re.search(rf"^\s+{chain}\s+\w+\s+\d+\s+.*$", output, re.M)
    assert match, output
    return match.group(0)


def assert_only_chain_fails(code, output, chain):
    assert code != 0, output
    assert re.search(rf"^scan shift FAIL \(chains {chain};", output, re.M), output
    assert "FAIL" in chain_line(output, chain), output


def test_routed_netlist_passes():
    assert os.path.exists(NETLIST), f"{NETLIST} is missing: run the flow up to final first"
    code, output = run_check(NETLIST, "good")
    assert code == 0, output
    assert re.search(r"^scan shift pass ", output, re.M), output


def test_swapped_scan_inputs_fail():
    # Positions 400 and 800 of chain 5 take each other's scan data, which leaves a loop of 400 flops.
    def edit(text):
        members = chain_members(5)
        first, second = members[400], members[800]
        first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
        return rewire(rewire(text, first, "SCD", second_net), second, "SCD", first_net)
    code, output = run_check(doctored("swapped", edit), "swapped")
    assert_only_chain_fails(code, output, 5)


def test_scan_enable_tied_low_fails():
    # The trace follows scan data only, so this fault is left to the simulation.
    def edit(text):
        tie = re.search(r"^ sg13g2_tielo \S+ \(\.L_LO\((\S+)\)\);", text, re.M).group(1)
        return rewire(text, chain_members(11)[600], "SCE", tie)
    code, output = run_check(doctored("scan_enable", edit), "scan_enable")
    assert_only_chain_fails(code, output, 11)
    assert re.search(r"FAIL simulation: \d+ of \d+ bits wrong", chain_line(output, 11)), output


def test_inverted_spare_output_passes():
    # A spare flop that passes its inverted output along makes the rest of its chain odd.
    chain, spare = next((chain, name) for chain in range(16) for name in chain_members(chain)
                        if re.fullmatch(r"spare_\d+_\d+", name))

    def edit(text):
        start, end = instance_span(text, spare)
        return text[:start] + text[start:end].replace(".Q(", ".Q_N(", 1) + text[end:]
    code, output = run_check(doctored("inverted", edit), "inverted")
    assert code == 0, output
    assert re.search(r"\sodd\s+pass", chain_line(output, chain)), output


def test_missing_netlist_fails():
    code, output = run_check(os.path.join(OUT, "missing", "final.v"), "missing")
    assert code != 0 and "missing:" in output, output


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--chains", default=CHAINS)
    parser.add_argument("--out", default=OUT)
    args = parser.parse_args()
    NETLIST, CHAINS, OUT = map(os.path.abspath, (args.netlist, args.chains, args.out))

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception as error:
            print(f"FAIL {test.__name__}\n{error}")
            failed += 1
    sys.exit(1 if failed else 0)
