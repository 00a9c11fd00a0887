#!/usr/bin/env python3
# Lockstep wrapper generator

import argparse
import re
import sys

PORT = re.compile(r"^(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)$")
PARAMETER = re.compile(r"^parameter\s+(?:int\s+|logic\s+|integer\s+)?(\w+)\s*=\s*(.+)$")
REPORT_LIMIT = 10
STOP_EDGES = 200


class HeaderError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def enclosed(text, start):
    """Return the text inside the parentheses that open at text[start] and the index after them."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise HeaderError("unbalanced parentheses in the module header")


def read_header(path, top):
    """Return the parameters as (name, declaration) and the ports as (direction, range, name) of module top."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + top + r"\b\s*", text)
    if not match:
        raise HeaderError(f"{path} has no module {top}")
    position = match.end()

    # Read the parameter list
    parameters = []
    if text.startswith("#", position):
        open_index = text.index("(", position)
        body, position = enclosed(text, open_index)
        for item in body.split(","):
            item = " ".join(item.split())
            if not item:
                continue
            parameter = PARAMETER.match(item)
            if not parameter:
                raise HeaderError(f"{path}: cannot read the parameter '{item}'")
            parameters.append((parameter.group(1), item))

    # Read the ANSI port list, one port a declaration
    open_index = text.index("(", position)
    body, _ = enclosed(text, open_index)
    ports = []
    for item in body.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        port = PORT.match(item)
        if not port:
            raise HeaderError(f"{path}: cannot read the port '{item}'")
        ports.append((port.group(1), (port.group(2) or "").replace(" ", ""), port.group(3)))
    if not ports:
        raise HeaderError(f"{path}: module {top} has no ports")
    return parameters, ports


def instance(module, name, parameters, ports, output_prefix):
    lines = []
    if parameters:
        lines.append(f"  {module} #(")
        lines.append(",\n".join(f"    .{parameter} ({parameter})" for parameter, _ in parameters))
        lines.append(f"  ) {name} (")
    else:
        lines.append(f"  {module} {name} (")
    connections = []
    for direction, _, port in ports:
        signal = output_prefix + port if direction == "output" else port
        connections.append(f"    .{port} ({signal})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def wrapper(top, new_module, reference_module, parameters, ports):
    outputs = [(width, port) for direction, width, port in ports if direction == "output"]
    lines = ["// Lockstep of the new RTL with the reference release", "// Written by scripts/lockstep_wrapper.py", "", "`timescale 1ns / 1ps", ""]

    # Header with the top's own parameters and ports
    if parameters:
        lines.append(f"module {top} #(")
        lines.append(",\n".join(f"  {declaration}" for _, declaration in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    lines.append(",\n".join(f"  {direction:6} logic {width:8} {port}" for direction, width, port in ports))
    lines.append(");")
    lines.append("")
    lines.append("  // Reference outputs")
    for width, port in outputs:
        lines.append(f"  logic {width:8} reference_{port};")
    lines.append("")
    lines.append("  // New copy, which drives the ports")
    lines.append(instance(new_module, "u_new", parameters, ports, ""))
    lines.append("")
    lines.append("  // Reference copy on the same inputs")
    lines.append(instance(reference_module, "u_reference", parameters, ports, "reference_"))
    lines.append(f"""
  // Edge counts and the first mismatch
  localparam int REPORT_LIMIT = {REPORT_LIMIT};
  localparam int STOP_EDGES = {STOP_EDGES};
  longint core_edges = 0;
  longint fabric_edges = 0;
  longint mismatches = 0;
  longint first_edge = 0;
  string  first_mismatch = "";
  bit     stopped = 1'b0;

  // Count and print one output that differs
  function automatic void report(input string edge_name, input string port, input string new_value,
                                 input string reference_value);
    string message;
    message = $sformatf("%0.3f ns, %s, %s new 0x%s reference 0x%s", $realtime, edge_name, port, new_value,
                        reference_value);
    if (mismatches == 0) begin
      first_mismatch = message;
      first_edge     = core_edges;
    end
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("LOCKSTEP MISMATCH at %s", message);
  endfunction

  // Compare every output of the two copies, as they are just before the edge
  function automatic void compare(input string edge_name);""")
    for width, port in outputs:
        lines.append(f"    if ({port} !== reference_{port})")
        lines.append(f"      report(edge_name, \"{port}\", $sformatf(\"%h\", {port}), $sformatf(\"%h\", reference_{port}));")
    lines.append(f"""  endfunction

  // Print the count and the first mismatch
  function automatic void print_failure();
    $display("LOCKSTEP FAIL: %0d port values differ in %0d core_clk and %0d fabric_clk cycles, the first at %s",
             mismatches, core_edges, fabric_edges, first_mismatch);
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    compare($sformatf("core_clk edge %0d", core_edges));

    // Stop the run some cycles after the first mismatch, because a final block can no longer set the exit status
    if (mismatches > 0 && core_edges >= first_edge + STOP_EDGES && !stopped) begin
      stopped = 1'b1;
      print_failure();
      $fatal(1, "lockstep mismatch");
    end
  end

  always @(posedge fabric_clk) begin
    fabric_edges++;
    compare($sformatf("fabric_clk edge %0d", fabric_edges));
  end

  // Print the verdict when the run ends
  final begin
    if (mismatches == 0)
      $display("LOCKSTEP PASS: %0d core_clk and %0d fabric_clk cycles compared, {len(outputs)} outputs equal in each",
               core_edges, fabric_edges);
    else if (!stopped)
      print_failure();
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a top that runs two renamed copies of the block in lockstep.")
    parser.add_argument("--top", required=True, help="module name of the block")
    parser.add_argument("--new", required=True, help="top file of the new RTL, before renaming")
    parser.add_argument("--reference", required=True, help="top file of the reference RTL, before renaming")
    parser.add_argument("--new-prefix", required=True)
    parser.add_argument("--reference-prefix", required=True)
    parser.add_argument("--out", required=True, help="wrapper file to write")
    arguments = parser.parse_args()

    try:
        new_parameters, new_ports = read_header(arguments.new, arguments.top)
        reference_parameters, reference_ports = read_header(arguments.reference, arguments.top)
    except (OSError, ValueError, HeaderError) as error:
        print(f"lockstep_wrapper: FAIL {error}")
        return 1

    # Both copies must have the same ports and parameters
    if new_ports != reference_ports:
        print(f"lockstep_wrapper: FAIL the ports of {arguments.new} and {arguments.reference} differ")
        for port in sorted(set(new_ports) ^ set(reference_ports)):
            print(f"lockstep_wrapper:   {' '.join(item for item in port if item)}")
        return 1
    if [name for name, _ in new_parameters] != [name for name, _ in reference_parameters]:
        print(f"lockstep_wrapper: FAIL the parameters of {arguments.new} and {arguments.reference} differ")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(wrapper(arguments.top, arguments.new_prefix + arguments.top,
                             arguments.reference_prefix + arguments.top, new_parameters, new_ports))
    outputs = sum(1 for direction, _, _ in new_ports if direction == "output")
    print(f"lockstep_wrapper: {arguments.out}, {len(new_ports)} ports, {outputs} outputs compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
