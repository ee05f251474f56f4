// Input register and two-beat skid of the new-sector stream.
module eca_sector_intake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pin_rst_n,   // raw reset pin, read by the checks alone
  // PORT
  input  logic         sec_valid,
  output logic         sec_ready,
  input  logic [127:0] sec_data,
  input  logic         sec_last,

  // TO THE ALIGNER
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_last,
  input  logic         head_take
);

  logic         ready_q;
  logic         accept;

  logic         input_valid;
  logic [127:0] input_data;
  logic         input_last;

  logic [127:0] skid_data_first;
  logic         skid_last_first;
  logic [127:0] skid_data_second;
  logic         skid_last_second;
  logic [1:0]   skid_count;
  logic [3:0]   head_from_skid;     // copies of (skid_count != 0), one per 32 head bits

  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic [2:0]   pending;
  logic         ready_next;

  // INPUT REGISTER
  assign sec_ready = ready_q & rst_n;
  assign accept    = sec_valid & sec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= sec_data;
    input_last <= sec_last;
  end

  // HEAD
  // The input register bypasses the skid while the skid is empty. The skid shifts, so its
  // oldest beat is always in the first entry.
  assign head_valid = input_valid | (skid_count != 2'd0);
  assign head_last  = head_from_skid[0] ? skid_last_first : input_last;

  for (genvar i = 0; i < 4; i++) begin : g_head
    assign head_data[32*i +: 32] = head_from_skid[i] ? skid_data_first[32*i +: 32] : input_data[32*i +: 32];
  end

  // SKID
  assign skid_push       = input_valid & ~(head_take & (skid_count == 2'd0));
  assign skid_pop        = head_take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count     <= 2'd0;
      head_from_skid <= 4'h0;
    end else begin
      skid_count     <= skid_count_next;
      head_from_skid <= {4{skid_count_next != 2'd0}};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop || (skid_push && skid_count == 2'd0)) begin
      skid_data_first <= (skid_count == 2'd2) ? skid_data_second : input_data;
      skid_last_first <= (skid_count == 2'd2) ? skid_last_second : input_last;
    end
    if (skid_push && ((skid_count == 2'd1 && !skid_pop) || (skid_count == 2'd2 && skid_pop))) begin
      skid_data_second <= input_data;
      skid_last_second <= input_last;
    end
  end

  // READY
  // Ready is registered, so it must leave room for the beat in the input register and one more at the port.
  assign pending    = {1'b0, skid_count} + {2'b00, input_valid} + {2'b00, ready_q};
  assign ready_next = (pending <= 3'd1) | (head_take & (pending == 3'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    // From a random start the synchronized reset is unknown for two cycles,
    // so the checks also wait for the pin to be released.
    if (rst_n && pin_rst_n) begin
      assert (!(skid_push && !skid_pop && skid_count == 2'd2))
        else $error("sector intake: skid overflow");
    end
  end

endmodule
