#!/usr/bin/env python3

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent

# each copy of the RTL breaks one rule, and its testbench must fail on it
BREAKS = [
    ("fab_framing_tb", "dup_fab_guide.sv",
     "position == 12'(GUIDE_BEATS - 1)", "position == 12'(GUIDE_BEATS - 2)",
     "guide packet ends at its 2,560th beat"),
    ("fab_framing_tb", "dup_fab_guide.sv",
     "kind = GUIDE_PIXEL_SHORT;", "kind = GUIDE_PIXEL;",
     "guide packet ended by tlast is short"),
    ("fab_framing_tb", "dup_fab_guide.sv",
     "assign in_trailing = trailing && beat_data[31:24] == index;", "assign in_trailing = trailing;",
     "a beat with another index starts the next guide packet"),
    ("fab_framing_tb", "dup_fab_guide.sv",
     "assign has_entry = in_trailing ? !trailing_counted : !discard;",
     "assign has_entry = in_trailing ? 1'b0 : !discard;",
     "beats after a complete guide packet count one error"),
    ("fab_framing_tb", "dup_fab_guide.sv",
     "trailing_counted <= trailing_counted || run;", "trailing_counted <= 1'b0;",
     "beats after a complete guide packet count only one error"),
    ("fab_framing_tb", "dup_fab_guide.sv",
     "          if (beat_last) begin\n            trailing <= 1'b0;\n          end\n", "",
     "tlast ends the beats after a complete guide packet"),
    ("fab_framing_tb", "dup_fab_guide.sv",
     "          if (starts) begin\n            index <= beat_data[31:24];\n          end\n",
     "          index <= beat_data[31:24];\n",
     "index bits of later guide beats are ignored"),
    ("fab_framing_tb", "dup_fab_guide.sv",
     "      end else if (!run && (open || (beat_pop && !in_trailing))) begin\n        discard <= 1'b1;",
     "      end else if (!run && (open || (beat_pop && !in_trailing))) begin\n        discard <= 1'b0;",
     "rest of a guide packet cut by a core reset is discarded"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "assign at_end = count == 8'(SAMPLES - 1);", "assign at_end = count == 8'(SAMPLES - 2);",
     "ToF packet ends at its 160th sample"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "main_kind = TOF_SAMPLE_SHORT;", "main_kind = TOF_SAMPLE;",
     "ToF packet ended by tlast is short"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "      default: begin\n        has_main = !discard;", "      default: begin\n        has_main = 1'b0;",
     "reserved ToF kind counts one error"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "if (beat_data[27:26] == 2'b00) begin", "if (beat_data[27] == 1'b0) begin",
     "configuration of a register other than 0 to 4 is an error"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "end else if (beat_data[27:24] == 4'd4) begin", "end else if (beat_data[27:24] == 4'd5) begin",
     "register 4 beat gives the floor entry, register 5 an error"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "main_kind = TOF_FLOOR;", "main_kind = TOF_CONFIG;",
     "register 4 beat never reaches the loader as registers 0 to 3"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "close_before = open && !discard;", "close_before = 1'b0;",
     "header ends an open ToF packet as short"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "        main_kind = TOF_HEADER;\n        close_after = beat_last;",
     "        main_kind = TOF_HEADER;\n        close_after = 1'b0;",
     "tlast on a header ends its packet"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "        end\n        close_after = beat_last && open && !discard;",
     "        end\n        close_after = 1'b0;",
     "tlast on a configuration beat ends the ToF packet"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "has_main = !header_seen || long_armed;", "has_main = long_armed;",
     "samples before any header count one error each"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "        long_armed <= 1'b1;", "        long_armed <= 1'b0;",
     "samples after an ended ToF packet count one error"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "      end else if (beat_pop && beat_kind == BEAT_SAMPLE && !open && run) begin\n        long_armed <= 1'b0;\n",
     "      end else if (beat_pop && beat_kind == BEAT_SAMPLE && !open && run) begin\n",
     "samples after an ended ToF packet count only one error"),
    ("fab_framing_tb", "dup_fab_tof.sv",
     "      end else if (!run && open) begin\n        discard <= 1'b1;",
     "      end else if (!run && open) begin\n        discard <= 1'b0;",
     "rest of a ToF packet cut by a core reset is discarded"),
    ("fab_framing_tb", "dup_fab_port.sv",
     "tready <= run && committed < 4'(SLOTS);", "tready <= run && committed <= 4'(SLOTS);",
     "tready falls before the port queue overflows"),
    ("async_fifo_tb", "dup_async_fifo.sv",
     "{~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]}",
     "{~rd_gray_synced[ADDR_BITS], rd_gray_synced[ADDR_BITS-1:0]}",
     "buffer full when the pointers differ in the wrap bit"),
    ("async_fifo_tb", "dup_async_fifo.sv",
     "assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);", "assign wr_gray_next = wr_binary_next;",
     "pointers cross in Gray code"),
    ("async_fifo_tb", "dup_async_fifo.sv",
     "assign rd_take = rd_pop && !rd_empty;", "assign rd_take = rd_pop;",
     "no read from an empty buffer"),
    ("async_fifo_tb", "dup_async_fifo.sv",
     "(wr_push && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry))",
     "(wr_valid && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry))",
     "a word's clock opens only for a push into it"),
    ("stream_reset_tb", "dup_reset_ctrl.sv",
     "assign stream_run = run && !stop;", "assign stream_run = run;",
     "ports fall within four fab_clk cycles of a core reset"),
    ("stream_reset_tb", "dup_reset_ctrl.sv",
     "run <= core_side_running;", "run <= 1'b1;",
     "tready rises only once the solver side is out of reset"),
    ("stream_reset_tb", "dup_reset_ctrl.sv",
     ".rst_in_n(fab_rst_n),", ".rst_in_n(fab_rst_n && core_rst_n),",
     "core_rst_n reaches the ports only through a synchroniser"),
    ("stream_reset_tb", "dup_reset_ctrl.sv",
     "assign core_buffer_in_n = scan_mode ? core_rst_n && fab_rst_n : buffers_live;",
     "assign core_buffer_in_n = scan_mode ? core_rst_n && fab_rst_n : core_rst_n && buffers_live;",
     "buffers are cleared only once the ports are quiet"),
    ("stream_reset_tb", "dup_fab_output.sv",
     "end else if (!run || depth_tready) begin", "end else if (depth_tready) begin",
     "depth_tvalid falls during a core reset"),
    ("stream_reset_tb", "dup_fab_output.sv",
     "assign load = run && entry_valid && (!depth_tvalid || depth_tready);", "assign load = run && entry_valid;",
     "depth beat holds while refused"),
    ("drain_tb", "dup_drain.sv",
     "row_done && read_row == 5'(TILE_ROWS - 1), pairs", "read_row == 5'(TILE_ROWS - 1), pairs",
     "tlast only on the 896th beat"),
    ("drain_tb", "dup_drain.sv",
     "assign even_columns = row[0] == group[0];", "assign even_columns = row[0] != group[0];",
     "even column in bits 15:0"),
    ("drain_tb", "dup_drain.sv",
     "drain_group_data[16 * pair + 32 +: 16];", "drain_group_data[16 * pair + 16 +: 16];",
     "interior columns 4 to 59"),
    ("drain_tb", "dup_drain.sv",
     "assign drain_row_request = rows_held < 2'd2;", "assign drain_row_request = rows_held < 2'd3;",
     "request counts rows granted but not yet received"),
    ("drain_tb", "dup_power_ctrl.sv",
     "assign busy = loader_busy || solver_busy || drain_busy || guide_waiting || tof_waiting;",
     "assign busy = loader_busy || solver_busy || drain_busy || tof_waiting;",
     "root gate opens for an entry in an input buffer"),
    ("drain_tb", "dup_power_ctrl.sv",
     "    end else if (idle_count != 3'd0) begin\n      idle_count <= idle_count - 3'd1;\n", "",
     "root gate closes after a few idle cycles"),
    ("drain_tb", "dup_power_ctrl.sv",
     ".enable(busy || idle_count != 3'd0),", ".enable(busy || idle_count == 3'd0),",
     "root gate closed at rest"),
    ("xcheck", "dup_fab_output.sv",
     "      depth_tlast <= 1'b0;\n", "",
     "depth_tlast known after reset"),
    ("xcheck", "dup_fab_port.sv",
     "      tready <= 1'b0;\n", "",
     "tready known after reset"),
]



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "infra" / "broken"))
    parser.add_argument("--seeds", default="1 2")
    parser.add_argument("--only", help="run the copies whose rule contains this text")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    results = []
    for number, (bench, name, text, replacement, rule) in enumerate(BREAKS):
        if args.only and args.only not in rule:
            continue
        copy = build / f"{number:02d}"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        source = copy / "rtl" / name
        original = source.read_text()
        if original.count(text) != 1:
            results.append((rule, "edit does not apply"))
            continue
        source.write_text(original.replace(text, replacement))
        if bench == "xcheck":
            command = ["make", "-C", str(ROOT), "-f", "tools/xcheck.mk", "xcheck",
                       f"XCHECK_RTL_DIR={copy / 'rtl'}", f"XCHECK_BUILD={copy / 'build'}"]
        else:
            command = ["make", "-C", str(HERE), bench, f"RTL={copy / 'rtl'}", f"BUILD={copy / 'build'}",
                       f"SEEDS={args.seeds}"]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (copy / "run.log").write_text(run.stdout)
        if run.returncode == 0:
            results.append((rule, "MISSED"))
        elif ": FAIL" in run.stdout or "XCHECK FAIL" in run.stdout:
            results.append((rule, "caught"))
        else:
            results.append((rule, "does not build"))

    width = max(len(rule) for rule, _ in results)
    for rule, outcome in results:
        print(f"{rule:<{width}}  {outcome}")
    missed = [rule for rule, outcome in results if outcome != "caught"]
    print(f"{len(results) - len(missed)} of {len(results)} broken copies caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
