Release 1.3 change to the netlist tests: reset_start_tb.sv and its runner
hold each reset alone and all together at the minimum length from a random
start of every flop, latch and SRAM word, and reset_x_tb.sv starts the
netlist from all X with the pads low. Both check the domain resets, the SRAM
enables and the port controls against the specification's reset section. They
hold only on release 1.3 and fail on release 1.2. Applied with patch -p1 after
the other patches of release 1.3.

--- /dev/null
+++ b/tests/gate/reset_flops.v
@@ -0,0 +1,107 @@
+// -----------------------------------------------------------------------------
+// reset_flops.v    Level-reset models of the kit's reset flops
+// -----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+// These stand in for the kit's models in random-start runs. An edge-triggered
+// model clears a flop only on an edge of RESET_B or CLK, so a reset that is
+// already low at time zero would leave a flop with a stopped clock at its
+// random value. The silicon holds Q low for as long as RESET_B is low, which
+// the check at the first picosecond reproduces.
+
+module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
+
+  output Q;
+  input  CLK, D, RESET_B;
+
+  reg state;
+
+  always @(posedge CLK or negedge RESET_B) begin
+    if (!RESET_B)
+      state <= 1'b0;
+    else
+      state <= D;
+  end
+
+  initial begin
+    #0.001;
+    if (RESET_B === 1'b0)
+      state = 1'b0;
+  end
+
+  assign Q = state;
+
+endmodule
+
+module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
+
+  output Q;
+  input  CLK, D, RESET_B;
+
+  reg state;
+
+  always @(posedge CLK or negedge RESET_B) begin
+    if (!RESET_B)
+      state <= 1'b0;
+    else
+      state <= D;
+  end
+
+  initial begin
+    #0.001;
+    if (RESET_B === 1'b0)
+      state = 1'b0;
+  end
+
+  assign Q = state;
+
+endmodule
+
+module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
+
+  output Q;
+  input  CLK, D, RESET_B, SCD, SCE;
+
+  reg state;
+
+  always @(posedge CLK or negedge RESET_B) begin
+    if (!RESET_B)
+      state <= 1'b0;
+    else
+      state <= SCE ? SCD : D;
+  end
+
+  initial begin
+    #0.001;
+    if (RESET_B === 1'b0)
+      state = 1'b0;
+  end
+
+  assign Q = state;
+
+endmodule
+
+module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
+
+  output Q;
+  input  CLK, D, RESET_B, SCD, SCE;
+
+  reg state;
+
+  always @(posedge CLK or negedge RESET_B) begin
+    if (!RESET_B)
+      state <= 1'b0;
+    else
+      state <= SCE ? SCD : D;
+  end
+
+  initial begin
+    #0.001;
+    if (RESET_B === 1'b0)
+      state = 1'b0;
+  end
+
+  assign Q = state;
+
+endmodule
--- /dev/null
+++ b/tests/gate/reset_probes.py
@@ -0,0 +1,166 @@
+#!/usr/bin/env python3
+# -----------------------------------------------------------------------------
+# reset_probes.py    Netlist probes for the reset testbenches
+# -----------------------------------------------------------------------------
+
+import argparse
+import re
+import sys
+from collections import Counter
+
+# =============================================================================
+# Netlist reading
+# =============================================================================
+
+FLOP = re.compile(r"sg13g2_s?dfrbpq_\d+$")
+PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_?\w*$")
+OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO", "Q_N"}
+BYPASS = {
+    "u_core.u_core_reset.u_bypass.u_cell": "core",
+    "u_core.u_receive_reset.u_bypass.u_cell": "link",
+    "u_core.u_transmit_reset.u_bypass.u_cell": "link",
+    "u_core.u_ring_reset.u_bypass.u_cell": "ring",
+}
+PADS = {"u_pad_core_rst_n": "core", "u_pad_link_rst_n": "link", "u_pad_ring_rst_n": "ring"}
+MACRO_ORDER = ("g_coef", "g_param")
+
+
+def statements(text):
+    body = text[text.index(";") + 1:text.rindex("endmodule")]
+    for statement in body.split(";"):
+        yield " ".join(statement.split())
+
+
+def read_instances(path):
+    with open(path) as handle:
+        text = handle.read()
+    head = re.compile(r"^(\S+) (\\\S+|\w+) \((.*)\)$")
+    pin = re.compile(r"\.(\w+)\((.*?)\)(?=\s*(?:,\s*\.|$))")
+    instances = []
+    for statement in statements(text):
+        match = head.match(statement)
+        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign"):
+            continue
+        cell, name, pins = match.groups()
+        connections = {key: value.strip() for key, value in pin.findall(pins)}
+        instances.append((cell, name.lstrip("\\"), connections))
+    return instances
+
+
+def reference(name, pin):
+    return f"dut.\\{name} .{pin}"
+
+
+# =============================================================================
+# Reset roots
+# =============================================================================
+
+def reset_root(net, drivers):
+    inverted = False
+    for _ in range(64):
+        driver = drivers.get(net)
+        if driver is None:
+            return "port", inverted
+        cell, name, connections = driver
+        if name in BYPASS:
+            return BYPASS[name], inverted
+        if cell.startswith("sg13g2_IOPad"):
+            return PADS.get(name, "pad"), inverted
+        if cell.startswith("sg13g2_tiehi"):
+            return "none", inverted
+        if cell.startswith("sg13g2_tielo"):
+            return "tied low", inverted
+        if PASS_THROUGH.match(cell) and "A" in connections:
+            inverted ^= cell.startswith("sg13g2_inv")
+            net = connections["A"]
+            continue
+        return "logic " + cell, inverted
+    return "loop", inverted
+
+
+# =============================================================================
+# Probe file
+# =============================================================================
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("netlist")
+    parser.add_argument("output")
+    parser.add_argument("--pins-only", action="store_true", help="leave out the flop checks")
+    arguments = parser.parse_args()
+
+    instances = read_instances(arguments.netlist)
+    drivers = {}
+    for instance in instances:
+        for pin, net in instance[2].items():
+            if pin in OUTPUT_PINS:
+                drivers[net] = instance
+
+    flops = [instance for instance in instances if FLOP.match(instance[0])]
+    macros = sorted((instance for instance in instances if instance[0].startswith("RM_IHPSG13")),
+                    key=lambda instance: (MACRO_ORDER.index(next(k for k in MACRO_ORDER if k in instance[1])),
+                                          instance[1]))
+    if len(macros) != 8:
+        sys.exit(f"reset_probes: {len(macros)} SRAM macros in {arguments.netlist}, expected 8")
+
+    def flop_named(register):
+        found = [name for cell, name, _ in flops if name.split("$")[0] == register]
+        if len(found) != 1:
+            sys.exit(f"reset_probes: no single flop for {register} in {arguments.netlist}")
+        return found[0]
+
+    groups = {}
+    roots = Counter()
+    for cell, name, connections in flops:
+        root, inverted = reset_root(connections.get("RESET_B", ""), drivers)
+        if inverted:
+            root = "inverted " + root
+        roots[root] += 1
+        groups.setdefault(root, []).append(name)
+
+    lines = [f"// Probes of {arguments.netlist}"]
+    for root, count in sorted(roots.items()):
+        lines.append(f"// {count:6d} flops with reset from {root}")
+    lines.append("")
+
+    for label, pin in (("men", "A_MEN"), ("bist_men", "A_BIST_MEN"), ("bist_en", "A_BIST_EN"),
+                       ("wen", "A_WEN")):
+        bits = ", ".join(reference(name, pin) for _, name, _ in reversed(macros))
+        lines.append(f"wire [7:0] sram_{label} = {{{bits}}};")
+    names = ", ".join(f'"{name.split(".u_sram")[0]}"' for _, name, _ in macros)
+    lines.append(f"string sram_name [8] = '{{{names}}};")
+    lines.append("")
+
+    state = [flop_named(f"u_core.u_update_engine.state[{bit}]") for bit in (1, 0)]
+    lines.append(f"wire [1:0] update_state = {{{reference(state[0], 'Q')}, {reference(state[1], 'Q')}}};")
+    for label, register in (("write_valid", "u_core.u_update_engine.write_valid"),
+                            ("write_kind", "u_core.u_update_engine.write_kind"),
+                            ("bist_enable", "u_core.u_mbist.bist_enable")):
+        lines.append(f"wire {label} = {reference(flop_named(register), 'Q')};")
+    receive = [flop_named(f"u_core.u_ring_node.receive_state[{bit}]") for bit in (1, 0)]
+    lines.append(f"wire [1:0] ring_receive_state = {{{reference(receive[0], 'Q')}, {reference(receive[1], 'Q')}}};")
+    capture = []
+    for port in range(3):
+        for register in ("frame_q", "active"):
+            capture.append(reference(flop_named(f"u_core.g_port[{port}].u_link_rx.{register}"), "Q"))
+    lines.append(f"wire [5:0] link_capture = {{{', '.join(capture)}}};")
+    lines.append("")
+
+    for domain in () if arguments.pins_only else ("core", "link", "ring"):
+        members = groups.get(domain, [])
+        lines.append(f"localparam int FLOPS_{domain.upper()} = {len(members)};")
+        lines.append(f"task automatic check_{domain}_flops();")
+        for name in members:
+            lines.append(f"  if ({reference(name, 'RESET_B')} !== 1'b0 && {reference(name, 'Q')} !== 1'b0) "
+                         f"flop_not_reset(\"{name}\");")
+        lines.append("endtask")
+        lines.append("")
+
+    with open(arguments.output, "w") as handle:
+        handle.write("\n".join(lines) + "\n")
+    for root, count in sorted(roots.items()):
+        print(f"reset_probes: {count:6d} flops with reset from {root}")
+
+
+if __name__ == "__main__":
+    main()
--- /dev/null
+++ b/tests/gate/reset_start.sh
@@ -0,0 +1,173 @@
+#!/bin/sh
+# -----------------------------------------------------------------------------
+# reset_start.sh    Minimum-length resets from random starts
+# -----------------------------------------------------------------------------
+
+set -u
+
+gate_dir=$(cd "$(dirname "$0")" && pwd)
+script="$gate_dir/$(basename "$0")"
+
+# Seconds with two decimals where the system gives them
+now() {
+    if [ -r /proc/uptime ]; then
+        cut -d ' ' -f 1 /proc/uptime
+    else
+        date +%s
+    fi
+}
+
+# =============================================================================
+# One run
+# =============================================================================
+
+# The script calls itself once a run, so that xargs can run them side by side
+if [ "${1:-}" = "--one" ]; then
+    case_name=$2
+    seed=$3
+    log="$RESET_OUTDIR/$case_name.$seed.log"
+    start=$(now)
+    (
+        cd "$RESET_OUTDIR" || exit 1
+        SIM_SEED=$seed SIM_TOP=reset_start_tb timeout "$RESET_TIMEOUT" \
+            sh -c "$SIM_NETLIST_RANDOM"' "$@"' simulator \
+            "$gate_dir/reset_start_tb.sv" "$RESET_NETLIST" $RESET_MODELS \
+            "+incdir+$RESET_OUTDIR/probes" "+case=$case_name" "+seed=$seed"
+    ) > "$log" 2>&1
+    status=$?
+    seconds=$(echo "$start $(now)" | awk '{ printf "%.2f", $2 - $1 }')
+
+    if [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -qxF "RESET_START $case_name PASS"; then
+        verdict=PASS
+        reason=
+    else
+        verdict=FAIL
+        reason=$(sed -n 's/^RESET_START .* first: //p' "$log" | head -n 1)
+        if [ -z "$reason" ]; then
+            case $status in
+                124) reason="time-out after $RESET_TIMEOUT s" ;;
+                0)   reason="no verdict in the log" ;;
+                *)   reason="simulator exit $status: $(grep -m 1 -i 'error' "$log" | cut -c 1-120)" ;;
+            esac
+        fi
+    fi
+    printf '%s\t%s\t%s\t%s\t%s\n' "$case_name" "$seed" "$verdict" "$seconds" "$reason" \
+        > "$RESET_OUTDIR/$case_name.$seed.result"
+    exit 0
+fi
+
+# =============================================================================
+# Inputs
+# =============================================================================
+
+if [ $# -ne 3 ]; then
+    echo "usage: $0 NETLIST OUTDIR SEEDS" >&2
+    exit 2
+fi
+netlist=$1
+outdir=$2
+seeds=$3
+
+case $seeds in
+    ''|*[!0-9]*) echo "reset_start: SEEDS must be a number, not '$seeds'" >&2; exit 2 ;;
+esac
+
+# The simulator's command prefix comes from the project's tool settings. It
+# may refer to $SIM_SEED and $SIM_TOP, which are set for each run.
+if [ -z "${SIM_NETLIST_RANDOM:-}" ]; then
+    echo "reset_start: SIM_NETLIST_RANDOM is not set; give it the random-start netlist" >&2
+    echo "reset_start: simulator command prefix of tools/simulation.mk (sim_netlist_random)" >&2
+    exit 2
+fi
+
+pdk_root=${PDK_ROOT:-/opt/pdk}
+kit="$pdk_root/ihp-sg13g2/libs.ref"
+bondpad=${BONDPAD_MODEL:-$gate_dir/../../views/bondpad_70x70.v}
+jobs=${RESET_JOBS:-4}
+[ "$jobs" -le 4 ] 2>/dev/null || jobs=4
+cases=${RESET_CASES:-core link ring all}
+timeout_seconds=${RESET_TIMEOUT:-300}
+
+for file in "$netlist" "$gate_dir/reset_start_tb.sv" "$gate_dir/reset_flops.v" "$gate_dir/reset_probes.py" \
+            "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
+            "$kit/sg13g2_io/verilog/sg13g2_io.v" "$bondpad"; do
+    if [ ! -f "$file" ]; then
+        echo "reset_start: $file is missing" >&2
+        exit 1
+    fi
+done
+
+mkdir -p "$outdir/probes" || exit 1
+outdir=$(cd "$outdir" && pwd)
+netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
+rm -f "$outdir"/*.result "$outdir"/*.log
+
+# =============================================================================
+# Models and probes
+# =============================================================================
+
+# The kit's reset flops are taken out of a copy of its cell models, so that
+# the level-reset models of reset_flops.v stand in for them.
+awk '/^module sg13g2_s?dfrbpq_[12] / { skip = 1 }
+     !skip { print }
+     skip && /^endmodule/ { skip = 0 }' \
+    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$outdir/cells.v" || exit 1
+
+models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $outdir/cells.v $gate_dir/reset_flops.v"
+models="$models $kit/sg13g2_io/verilog/sg13g2_io.v $bondpad"
+for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
+    file="$kit/sg13g2_sram/verilog/$macro.v"
+    if [ ! -f "$file" ]; then
+        echo "reset_start: $file is missing" >&2
+        exit 1
+    fi
+    models="$models $file"
+done
+
+python3 "$gate_dir/reset_probes.py" "$netlist" "$outdir/probes/reset_probes.svh" > "$outdir/probes.log" 2>&1 || {
+    cat "$outdir/probes.log" >&2
+    exit 1
+}
+
+# =============================================================================
+# Runs
+# =============================================================================
+
+echo "reset_start: $netlist, seeds 1 to $seeds, cases $cases, $jobs at a time"
+started=$(date +%s)
+
+RESET_OUTDIR=$outdir RESET_NETLIST=$netlist RESET_MODELS=$models RESET_TIMEOUT=$timeout_seconds
+export RESET_OUTDIR RESET_NETLIST RESET_MODELS RESET_TIMEOUT SIM_NETLIST_RANDOM
+
+for case_name in $cases; do
+    seed=1
+    while [ "$seed" -le "$seeds" ]; do
+        echo "$case_name $seed"
+        seed=$((seed + 1))
+    done
+done | xargs -P "$jobs" -n 2 sh "$script" --one
+
+# =============================================================================
+# Results
+# =============================================================================
+
+failed=0
+for case_name in $cases; do
+    results=$(cat "$outdir/$case_name".*.result 2>/dev/null)
+    runs=$(printf '%s\n' "$results" | grep -c .)
+    passes=$(printf '%s\n' "$results" | awk -F '\t' '$3 == "PASS"' | grep -c .)
+    missing=$((seeds - runs))
+    failures=$((runs - passes + missing))
+    [ "$failures" -eq 0 ] || failed=1
+    times=$(printf '%s\n' "$results" | awk -F '\t' 'NF { sum += $4; if ($4 > most) most = $4; n++ }
+        END { if (n) printf "%.2f s mean, %.2f s max", sum / n, most }')
+    reasons=$(printf '%s\n' "$results" | awk -F '\t' '$3 == "FAIL" { count[$5]++ }
+        END { for (r in count) printf "%d %s\n", count[r], r }' | sort -rn | head -n 3 |
+        awk '{ n = $1; $1 = ""; printf "%s%s x%d", (NR > 1 ? ";" : ""), $0, n }')
+    [ "$missing" -gt 0 ] && reasons="$reasons; $missing runs left no result"
+    printf '%-5s %4d pass %4d fail  (%s)%s\n' "$case_name" "$passes" "$failures" "$times" \
+        "${reasons:+  first reasons:$reasons}"
+done
+
+echo "reset_start: $(( $(date +%s) - started )) s in all"
+exit $failed
--- /dev/null
+++ b/tests/gate/reset_start_tb.sv
@@ -0,0 +1,587 @@
+// -----------------------------------------------------------------------------
+// reset_start_tb.sv    Minimum-length resets from a random start
+// -----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module reset_start_tb;
+
+  localparam realtime CORE_PERIOD = 8.695;
+  localparam realtime LINK_PERIOD = 10.0;
+  localparam realtime RING_PERIOD = 100.0;
+  localparam realtime RESET_MIN   = 1000.0;
+  localparam realtime SETTLE      = 1.0;
+
+  localparam logic [3:0]  OP_READ      = 4'h1;
+  localparam logic [3:0]  STATUS_DONE  = 4'h0;
+  localparam logic [3:0]  STATUS_ABORT = 4'h2;
+  localparam logic [11:0] REG_ID       = 12'h000;
+  localparam logic [11:0] REG_CONTROL  = 12'h002;
+  localparam logic [31:0] ID_VALUE     = 32'h5457_4301;
+  localparam logic [48:0] NOISE_FRAME  = {1'b1, OP_READ, REG_CONTROL, 32'h0};
+
+  localparam logic [1:0] WRITE_FIRST  = 2'd2;
+  localparam logic [1:0] LISTEN       = 2'd0;
+
+  localparam int CORE = 0;
+  localparam int LINK = 1;
+  localparam int RING = 2;
+
+  int unsigned seed = 1;
+  string       test_case = "";
+
+  // ===========================================================================
+  // Clocks and chip
+  // ===========================================================================
+
+  // Each seed also moves the three clocks against each other
+  realtime core_phase;
+  realtime link_phase;
+  realtime ring_phase;
+
+  logic core_clk = 1'b0;
+  logic link_clk = 1'b0;
+  logic ring_clk = 1'b0;
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("case=%s", test_case));
+    void'($urandom(seed));
+    core_phase = 2.0 + ($urandom % 1000) * (CORE_PERIOD - 1.0) / 1000.0;
+    link_phase = 2.0 + ($urandom % 1000) * (LINK_PERIOD - 1.0) / 1000.0;
+    ring_phase = 2.0 + ($urandom % 1000) * (RING_PERIOD - 1.0) / 1000.0;
+    fork
+      begin
+        #(core_phase);
+        forever begin
+          core_clk = 1'b1;
+          #(CORE_PERIOD / 2.0);
+          core_clk = 1'b0;
+          #(CORE_PERIOD / 2.0);
+        end
+      end
+      begin
+        #(link_phase);
+        forever begin
+          link_clk = 1'b1;
+          #(LINK_PERIOD / 2.0);
+          link_clk = 1'b0;
+          #(LINK_PERIOD / 2.0);
+        end
+      end
+      begin
+        #(ring_phase);
+        forever begin
+          ring_clk = 1'b1;
+          #(RING_PERIOD / 2.0);
+          ring_clk = 1'b0;
+          #(RING_PERIOD / 2.0);
+        end
+      end
+    join_none
+  end
+
+  // The case's pads are low from time zero, set before any process runs
+  logic core_rst_n = !$test$plusargs("case=core") && !$test$plusargs("case=all");
+  logic link_rst_n = !$test$plusargs("case=link") && !$test$plusargs("case=all");
+  logic ring_rst_n = !$test$plusargs("case=ring") && !$test$plusargs("case=all");
+
+  logic [7:0] hit_data  [3];
+  logic [2:0] hit_frame = '0;
+  logic       ring_in   = 1'b0;
+  wire        ring_out;
+  wire [23:0] out_data;
+  wire        out_valid;
+  wire        out_clk;
+
+  initial
+    for (int port = 0; port < 3; port++)
+      hit_data[port] = 8'h00;
+
+  banyoles_twc dut (
+    .hit0_data  (hit_data[0]),
+    .hit1_data  (hit_data[1]),
+    .hit2_data  (hit_data[2]),
+    .hit0_frame (hit_frame[0]),
+    .hit1_frame (hit_frame[1]),
+    .hit2_frame (hit_frame[2]),
+    .link_clk   (link_clk),
+    .core_clk   (core_clk),
+    .ring_clk   (ring_clk),
+    .ring_in    (ring_in),
+    .ring_out   (ring_out),
+    .out_data   (out_data),
+    .out_valid  (out_valid),
+    .out_clk    (out_clk),
+    .core_rst_n (core_rst_n),
+    .link_rst_n (link_rst_n),
+    .ring_rst_n (ring_rst_n),
+    .scan_en    (1'b0),
+    .test_mode  (1'b0)
+  );
+
+  // ===========================================================================
+  // Failures
+  // ===========================================================================
+
+  int    errors = 0;
+  string first_reason = "";
+  int    reported [string];
+
+  // Each kind of failure is printed five times at most
+  function automatic void fail(string kind, string message);
+    errors++;
+    if (first_reason == "")
+      first_reason = kind;
+    if (!reported.exists(kind))
+      reported[kind] = 0;
+    if (reported[kind]++ < 5)
+      $error("%0.3f ns: %s: %s", $realtime, kind, message);
+  endfunction
+
+  int flops_not_reset = 0;
+
+  function automatic void flop_not_reset(string name);
+    flops_not_reset++;
+    fail("flop not reset", name);
+  endfunction
+
+  `include "reset_probes.svh"
+
+  // ===========================================================================
+  // Nets under test
+  // ===========================================================================
+
+  wire core_reset_n     = dut.\u_core.u_core_reset.u_bypass.u_cell .X;
+  wire receive_reset_n  = dut.\u_core.u_receive_reset.u_bypass.u_cell .X;
+  wire transmit_reset_n = dut.\u_core.u_transmit_reset.u_bypass.u_cell .X;
+  wire ring_reset_n     = dut.\u_core.u_ring_reset.u_bypass.u_cell .X;
+
+  // ===========================================================================
+  // Reset windows
+  // ===========================================================================
+
+  // A domain of the case is checked from the edge after its pad falls at
+  // which the reset must be asserted: e1 for link and ring, e2 for the core,
+  // whose reset waits one edge when an update has its second write to make.
+  // The resets that bring the other domains to a known state are not checked.
+  wire [2:0] pads = {ring_rst_n, link_rst_n, core_rst_n};
+  bit  [2:0] under_test;
+  bit        in_reset [3];
+
+  initial
+    under_test = ~{ring_rst_n, link_rst_n, core_rst_n};
+
+  task automatic wait_domain_edge(int domain);
+    case (domain)
+      CORE:    @(posedge core_clk);
+      LINK:    @(posedge link_clk);
+      default: @(posedge ring_clk);
+    endcase
+  endtask
+
+  function automatic string domain_name(int domain);
+    return domain == CORE ? "core" : domain == LINK ? "link" : "ring";
+  endfunction
+
+  // The runner replaces the kit's reset flops by the models of
+  // reset_flops.v, whose output stays low while RESET_B is low even where no
+  // edge reaches the flop, as in silicon. A flop passes if its RESET_B is low
+  // or it reads 0.
+  task automatic check_domain_flops(int domain);
+    int earlier;
+    int total;
+    earlier = flops_not_reset;
+    case (domain)
+      CORE: begin
+        check_core_flops();
+        total = FLOPS_CORE;
+      end
+      LINK: begin
+        check_link_flops();
+        total = FLOPS_LINK;
+      end
+      default: begin
+        check_ring_flops();
+        total = FLOPS_RING;
+      end
+    endcase
+    $display("%0.3f ns: %0d of %0d %s flops with reset not reset at the end of the minimum length",
+             $realtime, flops_not_reset - earlier, total, domain_name(domain));
+  endtask
+
+  task automatic watch_domain(int domain);
+    fork
+      begin
+        repeat (domain == CORE ? 2 : 1)
+          wait_domain_edge(domain);
+        #(SETTLE);
+        in_reset[domain] = 1'b1;
+      end
+      begin
+        #(RESET_MIN);
+        check_domain_flops(domain);
+      end
+    join_none
+    wait (pads[domain] === 1'b1);
+    disable fork;
+    in_reset[domain] = 1'b0;
+  endtask
+
+  initial begin
+    #0.002;
+    for (int domain = 0; domain < 3; domain++)
+      if (under_test[domain])
+        fork
+          automatic int watched = domain;
+          watch_domain(watched);
+        join_none
+  end
+
+  // ===========================================================================
+  // Domain resets and ports
+  // ===========================================================================
+
+  always @(in_reset[CORE] or core_reset_n)
+    if (in_reset[CORE] && core_reset_n !== 1'b0)
+      fail("core reset released", $sformatf("core reset %b from e2 of core_rst_n", core_reset_n));
+
+  always @(in_reset[LINK] or receive_reset_n or transmit_reset_n)
+    if (in_reset[LINK] && (receive_reset_n !== 1'b0 || transmit_reset_n !== 1'b0))
+      fail("link reset released", $sformatf("receive reset %b transmit reset %b from e1 of link_rst_n",
+                                            receive_reset_n, transmit_reset_n));
+
+  always @(in_reset[RING] or ring_reset_n)
+    if (in_reset[RING] && ring_reset_n !== 1'b0)
+      fail("ring reset released", $sformatf("ring reset %b from e1 of ring_rst_n", ring_reset_n));
+
+  always @(in_reset[LINK] or out_valid)
+    if (in_reset[LINK] && out_valid !== 1'b0)
+      fail("out_valid in reset", $sformatf("out_valid %b", out_valid));
+
+  always @(in_reset[LINK] or link_capture)
+    if (in_reset[LINK] && link_capture !== '0)
+      fail("hit taken in reset", $sformatf("frame and active flops of link_rx %b", link_capture));
+
+  always @(in_reset[RING] or ring_out)
+    if (in_reset[RING] && ring_out !== 1'b0)
+      fail("ring_out in reset", $sformatf("ring_out %b", ring_out));
+
+  always @(in_reset[RING] or ring_receive_state)
+    if (in_reset[RING] && ring_receive_state !== LISTEN)
+      fail("frame taken in reset", $sformatf("ring node receive state %b", ring_receive_state));
+
+  // ===========================================================================
+  // SRAM pins
+  // ===========================================================================
+
+  // Pins are sampled at the falling core edge, so sample n holds what the
+  // macros take at rising edge n + 1. Sample 0 is taken at 2 ps, after the
+  // flop models have applied a reset that was low from time zero, and it also
+  // holds the update and BIST registers as they stand before e1.
+  logic [7:0] last_bist_en;
+  logic [7:0] last_bist_men;
+  logic       last_core_reset_n;
+  bit         second_write_before;
+  realtime    core_edge_time;
+  realtime    core_reset_fall = -1.0;
+
+  always @(negedge core_reset_n)
+    core_reset_fall = $realtime;
+
+  // A_BIST_EN high selects the BIST port. An unknown select counts as
+  // enabled unless both ports are off.
+  function automatic logic selected_enable(int bank);
+    case (sram_bist_en[bank])
+      1'b1:    return sram_bist_men[bank];
+      1'b0:    return sram_men[bank];
+      default: return sram_men[bank] | sram_bist_men[bank];
+    endcase
+  endfunction
+
+  task automatic sample_srams(int edge_count);
+    int writes = 0;
+
+    if (edge_count == 0) begin
+      second_write_before = update_state == WRITE_FIRST && write_valid === 1'b1 && write_kind === 1'b0 &&
+                            bist_enable === 1'b0;
+      $display("%0.3f ns: before e1 update state %b write_valid %b write_kind %b bist_enable %b, second write %0s",
+               $realtime, update_state, write_valid, write_kind, bist_enable, second_write_before ? "due" : "not due");
+    end
+
+    for (int bank = 0; bank < 8; bank++) begin
+      logic enabled;
+      bit   second_write;
+      bit   cleared_by_reset;
+
+      // One coefficient write at e2, and only after WRITE_FIRST of a coefficient update
+      enabled      = selected_enable(bank);
+      second_write = edge_count == 1 && second_write_before && sram_bist_en[bank] === 1'b0 &&
+                     sram_men[bank] === 1'b1 && sram_wen[bank] === 1'b1 && bank < 4;
+      writes += second_write;
+      if (second_write && writes == 1)
+        $display("%0.3f ns: %s second write of the update taken at e2", $realtime, sram_name[bank]);
+      if (edge_count >= 1 && enabled !== 1'b0 && (!second_write || writes > 1))
+        fail("SRAM enabled in reset", $sformatf("%s A_BIST_EN %b A_MEN %b A_BIST_MEN %b A_WEN %b for edge e%0d, second write %0s",
+                                                sram_name[bank], sram_bist_en[bank], sram_men[bank],
+                                                sram_bist_men[bank], sram_wen[bank], edge_count + 1,
+                                                second_write_before ? "due" : "not due"));
+
+      // The core reset may clear A_BIST_EN and A_BIST_MEN in one cycle, when
+      // it fell after the edge that launched the change.
+      cleared_by_reset = sram_bist_en[bank] === 1'b0 && sram_bist_men[bank] === 1'b0 &&
+                         last_core_reset_n === 1'b1 && core_reset_n === 1'b0 &&
+                         core_reset_fall >= core_edge_time;
+      if (edge_count >= 1 && sram_bist_en[bank] !== last_bist_en[bank] && !cleared_by_reset &&
+          (sram_bist_men[bank] !== 1'b0 || last_bist_men[bank] !== 1'b0))
+        fail("A_BIST_EN order", $sformatf("%s A_BIST_EN %b to %b launched at e%0d, A_BIST_MEN %b then %b, core reset %b then %b",
+                                          sram_name[bank], last_bist_en[bank], sram_bist_en[bank],
+                                          edge_count, last_bist_men[bank], sram_bist_men[bank],
+                                          last_core_reset_n, core_reset_n));
+      else if (edge_count >= 1 && sram_bist_en[bank] !== last_bist_en[bank] && cleared_by_reset &&
+               last_bist_men[bank] !== 1'b0)
+        $display("%0.3f ns: %s A_BIST_EN and A_BIST_MEN cleared by the core reset after e%0d", $realtime,
+                 sram_name[bank], edge_count);
+    end
+
+    last_bist_en      = sram_bist_en;
+    last_bist_men     = sram_bist_men;
+    last_core_reset_n = core_reset_n;
+  endtask
+
+  int core_edges = 0;
+
+  initial begin
+    #0.002;
+    if (under_test[CORE]) begin
+      sample_srams(0);
+      fork
+        forever begin
+          @(posedge core_clk);
+          core_edge_time = $realtime;
+          core_edges++;
+          @(negedge core_clk);
+          sample_srams(core_edges);
+        end
+        wait (core_rst_n === 1'b1);
+      join_any
+      disable fork;
+    end
+  end
+
+  // ===========================================================================
+  // Traffic while in reset
+  // ===========================================================================
+
+  // Every port sends back-to-back hits while link_rst_n is low
+  initial
+    forever begin
+      wait (link_rst_n === 1'b0);
+      fork
+        forever
+          for (int beat = 0; beat < 4; beat++) begin
+            @(negedge link_clk);
+            hit_frame = beat == 0 ? 3'b111 : 3'b000;
+            for (int port = 0; port < 3; port++)
+              hit_data[port] = 8'($urandom);
+          end
+        wait (link_rst_n === 1'b1);
+      join_any
+      disable fork;
+      hit_frame = '0;
+    end
+
+  // The ring sends CONTROL reads while ring_rst_n is low. A response to one of
+  // them after the release carries 4, not the ID.
+  initial
+    forever begin
+      wait (ring_rst_n === 1'b0);
+      fork
+        forever
+          for (int i = 48; i >= 0; i--) begin
+            @(negedge ring_clk);
+            ring_in = NOISE_FRAME[i];
+          end
+        wait (ring_rst_n === 1'b1);
+      join_any
+      disable fork;
+      ring_in = 1'b0;
+    end
+
+  // ===========================================================================
+  // Pads
+  // ===========================================================================
+
+  // core_rst_n is a synchronous input, so it changes 1 ns after a core edge
+  task automatic set_core_pad(logic value);
+    @(posedge core_clk);
+    #1.0;
+    core_rst_n = value;
+  endtask
+
+  // The domains outside the case ran from their random start, so they get a
+  // reset of their own before the first access, while the case's pad is still
+  // low, and are released first.
+  task automatic reset_others(int keep);
+    #(RESET_MIN + 10.0);
+    if (keep != CORE)
+      set_core_pad(1'b0);
+    if (keep != LINK)
+      link_rst_n = 1'b0;
+    if (keep != RING)
+      ring_rst_n = 1'b0;
+    #(RESET_MIN + 10.0);
+    if (keep != LINK)
+      link_rst_n = 1'b1;
+    if (keep != RING)
+      ring_rst_n = 1'b1;
+    if (keep != CORE)
+      set_core_pad(1'b1);
+  endtask
+
+  // ===========================================================================
+  // First access
+  // ===========================================================================
+
+  task automatic ring_command(input logic [3:0] opcode, input logic [11:0] address,
+                              output logic [3:0] status, output logic [31:0] value);
+    logic [48:0] frame = {1'b1, opcode, address, 32'h0};
+    logic [35:0] response;
+    int          waited = 0;
+
+    for (int i = 48; i >= 0; i--) begin
+      @(negedge ring_clk);
+      ring_in = frame[i];
+    end
+    @(negedge ring_clk);
+    ring_in = 1'b0;
+
+    while (ring_out !== 1'b1) begin
+      @(negedge ring_clk);
+      if (++waited > 200) begin
+        status = 4'hx;
+        value  = 'x;
+        return;
+      end
+    end
+    for (int i = 35; i >= 0; i--) begin
+      @(negedge ring_clk);
+      response[i] = ring_out;
+    end
+    {status, value} = response;
+  endtask
+
+  // Counted from the release just made. The start bit is driven half a cycle
+  // ahead of the ring edge that samples it.
+  task automatic wait_ring_edges(int edge_number);
+    repeat (edge_number - 1)
+      @(posedge ring_clk);
+  endtask
+
+  task automatic read_id(string rule, bit abort_allowed);
+    logic [3:0]  status;
+    logic [31:0] value;
+    ring_command(OP_READ, REG_ID, status, value);
+    if (abort_allowed && status === STATUS_ABORT) begin
+      $display("%0.3f ns: first ID read aborted, as the mailbox may still clear", $realtime);
+      ring_command(OP_READ, REG_ID, status, value);
+    end
+    if (status !== STATUS_DONE || value !== ID_VALUE)
+      fail("first access", $sformatf("ID read %s returns status %h data %h", rule, status, value));
+    else
+      $display("%0.3f ns: ID read %s returns %h", $realtime, rule, value);
+  endtask
+
+  // One hit whose first beat is sampled at the eighth link edge after the
+  // release just made must leave as exactly one word.
+  task automatic send_hit();
+    int words = 0;
+    repeat (7)
+      @(posedge link_clk);
+    @(negedge link_clk);
+    for (int beat = 0; beat < 4; beat++) begin
+      hit_frame[0] = beat == 0;
+      hit_data[0]  = 8'($urandom);
+      @(negedge link_clk);
+    end
+    hit_frame[0] = 1'b0;
+    hit_data[0]  = 8'h00;
+    repeat (200) begin
+      @(negedge link_clk);
+      if (out_valid === 1'b1)
+        words++;
+    end
+    if (words != 1)
+      fail("first access", $sformatf("hit at the eighth link edge gives %0d output words", words));
+    else
+      $display("%0.3f ns: hit at the eighth link edge leaves as one word %h", $realtime, out_data);
+  endtask
+
+  // ===========================================================================
+  // Cases
+  // ===========================================================================
+
+  task automatic case_core();
+    reset_others(CORE);
+    set_core_pad(1'b1);
+    wait_ring_edges(40);
+    read_id("at the 40th ring edge after core_rst_n", 1'b0);
+  endtask
+
+  task automatic case_link();
+    reset_others(LINK);
+    #100.0;
+    link_rst_n = 1'b1;
+    send_hit();
+  endtask
+
+  task automatic case_ring();
+    reset_others(RING);
+    wait_ring_edges(37);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    wait_ring_edges(4);
+    read_id("at the fourth ring edge after ring_rst_n", 1'b1);
+  endtask
+
+  task automatic case_all();
+    #(RESET_MIN + 5.0);
+    ring_rst_n = 1'b1;
+    link_rst_n = 1'b1;
+    set_core_pad(1'b1);
+    fork
+      send_hit();
+      begin
+        wait_ring_edges(40);
+        read_id("at the 40th ring edge after core_rst_n", 1'b0);
+      end
+    join
+  endtask
+
+  initial begin
+    #0.5;
+    $display("case %s seed %0d, clocks start at %0.3f %0.3f %0.3f ns", test_case, seed,
+             core_phase, link_phase, ring_phase);
+    case (test_case)
+      "core":  case_core();
+      "link":  case_link();
+      "ring":  case_ring();
+      "all":   case_all();
+      default: fail("setup", $sformatf("unknown case '%s'", test_case));
+    endcase
+    #100.0;
+    if (errors == 0)
+      $display("RESET_START %s PASS", test_case);
+    else
+      $display("RESET_START %s FAIL %0d errors, first: %s", test_case, errors, first_reason);
+    $finish;
+  end
+
+  initial begin
+    #60000.0;
+    fail("watchdog", "no end within 60 us");
+    $display("RESET_START %s FAIL %0d errors, first: %s", test_case, errors, first_reason);
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tests/gate/reset_x.sh
@@ -0,0 +1,75 @@
+#!/bin/sh
+# -----------------------------------------------------------------------------
+# reset_x.sh    Four-state reset of a netlist from unknown state
+# -----------------------------------------------------------------------------
+
+set -u
+
+if [ $# -ne 2 ]; then
+    echo "usage: $0 NETLIST OUTDIR" >&2
+    exit 2
+fi
+gate_dir=$(cd "$(dirname "$0")" && pwd)
+netlist=$1
+outdir=$2
+
+# The simulator's command prefix comes from the project's tool settings. It
+# may refer to $SIM_TOP, which is set for the run.
+if [ -z "${SIM_NETLIST:-}" ]; then
+    echo "reset_x: SIM_NETLIST is not set; give it the four-state netlist" >&2
+    echo "reset_x: simulator command prefix of tools/simulation.mk (sim_netlist)" >&2
+    exit 2
+fi
+
+# =============================================================================
+# Models and probes
+# =============================================================================
+
+kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
+bondpad=${BONDPAD_MODEL:-$gate_dir/../../views/bondpad_70x70.v}
+models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
+models="$models $kit/sg13g2_io/verilog/sg13g2_io.v $bondpad"
+for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
+    models="$models $kit/sg13g2_sram/verilog/$macro.v"
+done
+for file in "$netlist" "$gate_dir/reset_x_tb.sv" "$gate_dir/reset_probes.py" $models; do
+    if [ ! -f "$file" ]; then
+        echo "reset_x: $file is missing" >&2
+        exit 1
+    fi
+done
+
+mkdir -p "$outdir/probes" || exit 1
+outdir=$(cd "$outdir" && pwd)
+netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
+log="$outdir/reset_x.log"
+
+python3 "$gate_dir/reset_probes.py" --pins-only "$netlist" "$outdir/probes/reset_probes.svh" \
+    > "$outdir/probes.log" 2>&1 || {
+    cat "$outdir/probes.log" >&2
+    exit 1
+}
+
+# =============================================================================
+# Run
+# =============================================================================
+
+start=$(date +%s)
+(
+    cd "$outdir" || exit 1
+    SIM_TOP=reset_x_tb timeout "${RESET_TIMEOUT:-300}" sh -c "$SIM_NETLIST"' "$@"' simulator \
+        "$gate_dir/reset_x_tb.sv" "$netlist" $models "+incdir+$outdir/probes"
+) > "$log" 2>&1
+status=$?
+seconds=$(( $(date +%s) - start ))
+
+grep -E '^core at e1|^at [0-9.]+ ns' "$log"
+grep -E 'ERROR' "$log" | head -n 10
+if [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -qxF "RESET_X PASS"; then
+    echo "reset_x: PASS in $seconds s ($netlist)"
+    exit 0
+fi
+reason=$(sed -n 's/^RESET_X FAIL //p' "$log" | head -n 1)
+[ "$status" -eq 124 ] && reason="time-out"
+echo "reset_x: FAIL in $seconds s, ${reason:-simulator exit $status, see $log}"
+exit 1
--- /dev/null
+++ b/tests/gate/reset_x_tb.sv
@@ -0,0 +1,182 @@
+// -----------------------------------------------------------------------------
+// reset_x_tb.sv    Control outputs under reset from unknown state
+// -----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module reset_x_tb;
+
+  localparam realtime CORE_PERIOD = 8.695;
+  localparam realtime LINK_PERIOD = 10.0;
+  localparam realtime RING_PERIOD = 100.0;
+  localparam realtime RESET_MIN   = 1000.0;
+  localparam realtime SETTLE      = 1.0;
+
+  // ===========================================================================
+  // Clocks and chip
+  // ===========================================================================
+
+  logic core_clk = 1'b0;
+  logic link_clk = 1'b0;
+  logic ring_clk = 1'b0;
+
+  initial begin
+    #1.3;
+    forever begin
+      core_clk = 1'b1;
+      #(CORE_PERIOD / 2.0);
+      core_clk = 1'b0;
+      #(CORE_PERIOD / 2.0);
+    end
+  end
+
+  initial begin
+    #3.0;
+    forever begin
+      link_clk = 1'b1;
+      #(LINK_PERIOD / 2.0);
+      link_clk = 1'b0;
+      #(LINK_PERIOD / 2.0);
+    end
+  end
+
+  initial begin
+    #7.0;
+    forever begin
+      ring_clk = 1'b1;
+      #(RING_PERIOD / 2.0);
+      ring_clk = 1'b0;
+      #(RING_PERIOD / 2.0);
+    end
+  end
+
+  wire        ring_out;
+  wire [23:0] out_data;
+  wire        out_valid;
+  wire        out_clk;
+
+  banyoles_twc dut (
+    .hit0_data  (8'h00),
+    .hit1_data  (8'h00),
+    .hit2_data  (8'h00),
+    .hit0_frame (1'b0),
+    .hit1_frame (1'b0),
+    .hit2_frame (1'b0),
+    .link_clk   (link_clk),
+    .core_clk   (core_clk),
+    .ring_clk   (ring_clk),
+    .ring_in    (1'b0),
+    .ring_out   (ring_out),
+    .out_data   (out_data),
+    .out_valid  (out_valid),
+    .out_clk    (out_clk),
+    .core_rst_n (1'b0),
+    .link_rst_n (1'b0),
+    .ring_rst_n (1'b0),
+    .scan_en    (1'b0),
+    .test_mode  (1'b0)
+  );
+
+  int    errors = 0;
+  string first_reason = "";
+  int    reported [string];
+
+  function automatic void fail(string kind, string message);
+    errors++;
+    if (first_reason == "")
+      first_reason = kind;
+    if (!reported.exists(kind))
+      reported[kind] = 0;
+    if (reported[kind]++ < 5)
+      $error("%0.3f ns: %s: %s", $realtime, kind, message);
+  endfunction
+
+  `include "reset_probes.svh"
+
+  wire core_reset_n     = dut.\u_core.u_core_reset.u_bypass.u_cell .X;
+  wire receive_reset_n  = dut.\u_core.u_receive_reset.u_bypass.u_cell .X;
+  wire transmit_reset_n = dut.\u_core.u_transmit_reset.u_bypass.u_cell .X;
+  wire ring_reset_n     = dut.\u_core.u_ring_reset.u_bypass.u_cell .X;
+
+  // ===========================================================================
+  // Windows
+  // ===========================================================================
+
+  // Link and ring outputs must be known and low from e1 of their clock, the
+  // core's from e2, while every pad stays low.
+  bit link_checked = 1'b0;
+  bit ring_checked = 1'b0;
+  bit core_checked = 1'b0;
+
+  initial begin
+    @(posedge link_clk);
+    #(SETTLE);
+    link_checked = 1'b1;
+  end
+
+  initial begin
+    @(posedge ring_clk);
+    #(SETTLE);
+    ring_checked = 1'b1;
+  end
+
+  function automatic string known_count(logic [7:0] pins);
+    int known = 0;
+    for (int bank = 0; bank < 8; bank++)
+      known += !$isunknown(pins[bank]);
+    return $sformatf("%0d of 8 known (%b)", known, pins);
+  endfunction
+
+  initial begin
+    @(posedge core_clk);
+    #(SETTLE);
+    $display("core at e1: reset %b, A_MEN %s, A_BIST_MEN %s, A_BIST_EN %s", core_reset_n,
+             known_count(sram_men), known_count(sram_bist_men), known_count(sram_bist_en));
+    @(posedge core_clk);
+    #(SETTLE);
+    core_checked = 1'b1;
+  end
+
+  // ===========================================================================
+  // Checks
+  // ===========================================================================
+
+  always @(link_checked or receive_reset_n or transmit_reset_n)
+    if (link_checked && (receive_reset_n !== 1'b0 || transmit_reset_n !== 1'b0))
+      fail("link reset", $sformatf("receive reset %b transmit reset %b after e1", receive_reset_n, transmit_reset_n));
+
+  always @(link_checked or out_valid or out_clk)
+    if (link_checked && (out_valid !== 1'b0 || $isunknown(out_clk)))
+      fail("output port", $sformatf("out_valid %b out_clk %b after e1", out_valid, out_clk));
+
+  always @(ring_checked or ring_reset_n)
+    if (ring_checked && ring_reset_n !== 1'b0)
+      fail("ring reset", $sformatf("ring reset %b after e1", ring_reset_n));
+
+  always @(ring_checked or ring_out)
+    if (ring_checked && ring_out !== 1'b0)
+      fail("ring_out", $sformatf("ring_out %b after e1", ring_out));
+
+  always @(core_checked or core_reset_n)
+    if (core_checked && core_reset_n !== 1'b0)
+      fail("core reset", $sformatf("core reset %b after e2", core_reset_n));
+
+  always @(core_checked or sram_men or sram_bist_men or sram_bist_en)
+    if (core_checked)
+      for (int bank = 0; bank < 8; bank++)
+        if (sram_men[bank] !== 1'b0 || sram_bist_men[bank] !== 1'b0 || sram_bist_en[bank] !== 1'b0)
+          fail("SRAM pins", $sformatf("%s A_MEN %b A_BIST_MEN %b A_BIST_EN %b after e2", sram_name[bank],
+                                      sram_men[bank], sram_bist_men[bank], sram_bist_en[bank]));
+
+  initial begin
+    #(RESET_MIN);
+    $display("at %0.1f ns: core reset %b, link resets %b %b, ring reset %b, out_valid %b, ring_out %b",
+             $realtime, core_reset_n, receive_reset_n, transmit_reset_n, ring_reset_n, out_valid, ring_out);
+    if (errors == 0)
+      $display("RESET_X PASS");
+    else
+      $display("RESET_X FAIL %0d errors, first: %s", errors, first_reason);
+    $finish;
+  end
+
+endmodule
