module tb_clock_reset (
  output logic core_clk,
  output logic tx0_clk,
  output logic tx1_clk,
  output logic ref_clk,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic tx0_rst_n,
  output logic tx1_rst_n,
  output logic ref_rst_n
);

  real core_period = 1.25;
  real tx0_period = 2.56;
  real tx1_period = 2.56;
  real ref_period = 6.4;

  initial begin
    core_clk = 1'b0;
    tx0_clk = 1'b0;
    tx1_clk = 1'b0;
    ref_clk = 1'b0;

    // Every reset port falls once, before the first clock edge. The simulator may start a port at a random 0, and
    // an asynchronous clear that sees no falling edge leaves its synchronizer at a random value. The axi_clk
    // synchronizers have no clock during the power-on reset, so they would release the AXI slave at once.
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tx0_rst_n = 1'b1;
    tx1_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tx0_rst_n = 1'b0;
    tx1_rst_n = 1'b0;
    ref_rst_n = 1'b0;
  end

  // CLOCKS
  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever begin
      #(tx0_period / 2.0);
      tx0_clk = 1'b1;
      #(tx0_period / 2.0);
      tx0_clk = 1'b0;
    end
  end

  initial begin
    #1.11;
    forever begin
      #(tx1_period / 2.0);
      tx1_clk = 1'b1;
      #(tx1_period / 2.0);
      tx1_clk = 1'b0;
    end
  end

  initial begin
    #0.83;
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // RESETS
  // A reset port changes a quarter period after a falling edge of its own clock, away from every rising edge
  // of that clock, so the bench knows exactly which edge saw it.
  task automatic drive_reset(input string name, input logic value);
    case (name)
      "core": begin
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = value;
      end
      "axi": begin
        @(negedge core_clk);
        #(core_period / 4.0);
        axi_rst_n = value;
      end
      "tx0": begin
        @(negedge tx0_clk);
        #(tx0_period / 4.0);
        tx0_rst_n = value;
      end
      "tx1": begin
        @(negedge tx1_clk);
        #(tx1_period / 4.0);
        tx1_rst_n = value;
      end
      "ref": begin
        @(negedge ref_clk);
        #(ref_period / 4.0);
        ref_rst_n = value;
      end
      default: $fatal(1, "unknown reset %s", name);
    endcase
  endtask

endmodule
