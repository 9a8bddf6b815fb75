module project_tb;

  localparam int INTERVAL = pte_pkg::POINT_INTERVAL;
  localparam int LATENCY = 5;
  localparam int X_READ = 5;
  localparam int Y_READ = 6;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                in_valid;
  logic [15:0]         kx;
  logic [15:0]         ky;
  logic [15:0]         rho;
  logic [9:0]          iref;
  logic [5:0]          pw;
  logic [8:0][15:0]    rot;
  logic [2:0][15:0]    trans;
  logic                out_valid;
  logic signed [25:0]  qx;
  logic signed [25:0]  qy;
  logic signed [25:0]  qz;
  logic [15:0]         rho_out;
  logic [9:0]          iref_out;
  logic [5:0]          pw_out;

  pte_project dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .kx(kx),
    .ky(ky),
    .rho(rho),
    .iref(iref),
    .pw(pw),
    .rot(rot),
    .trans(trans),
    .out_valid(out_valid),
    .qx(qx),
    .qy(qy),
    .qz(qz),
    .rho_out(rho_out),
    .iref_out(iref_out),
    .pw_out(pw_out)
  );

  always #5 clk = ~clk;

  // expected outputs in issue order, q_x and q_y are checked when the
  // perspective reads them
  typedef struct packed {
    logic [25:0] qx;
    logic [25:0] qy;
    logic [25:0] qz;
    logic [15:0] rho;
    logic [9:0]  iref;
    logic [5:0]  pw;
  } result_t;

  result_t expected[$];
  longint  due[$];
  result_t row_x[$];
  longint  due_x[$];
  result_t row_y[$];
  longint  due_y[$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      issued = 0;
  int      checked_x = 0;
  int      checked_y = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (due.size() == 0 || due[0] != cycle) begin
        $display("FAIL out_valid at cycle %0d not expected", cycle);
        errors++;
      end else begin
        if ({qz, rho_out, iref_out, pw_out} !== {expected[0].qz, expected[0].rho, expected[0].iref, expected[0].pw}) begin
          if (errors < 20) begin
            $display("FAIL point %0d: got qz %h rho %h iref %h pw %h, expected %h %h %h %h",
                     checked, qz, rho_out, iref_out, pw_out, expected[0].qz, expected[0].rho,
                     expected[0].iref, expected[0].pw);
          end
          errors++;
        end
        row_x.push_back(expected[0]);
        due_x.push_back(cycle + longint'(X_READ));
        row_y.push_back(expected[0]);
        due_y.push_back(cycle + longint'(Y_READ));
        checked++;
        void'(expected.pop_front());
        void'(due.pop_front());
      end
    end else if (rst_n && due.size() != 0 && due[0] < cycle) begin
      $display("FAIL out_valid missing at cycle %0d", due[0]);
      errors++;
      void'(expected.pop_front());
      void'(due.pop_front());
    end
    if (due_x.size() != 0 && due_x[0] == cycle) begin
      if (qx !== row_x[0].qx) begin
        if (errors < 20) begin
          $display("FAIL point %0d: got qx %h, expected %h", checked_x, qx, row_x[0].qx);
        end
        errors++;
      end
      checked_x++;
      void'(row_x.pop_front());
      void'(due_x.pop_front());
    end
    if (due_y.size() != 0 && due_y[0] == cycle) begin
      if (qy !== row_y[0].qy) begin
        if (errors < 20) begin
          $display("FAIL point %0d: got qy %h, expected %h", checked_y, qy, row_y[0].qy);
        end
        errors++;
      end
      checked_y++;
      void'(row_y.pop_front());
      void'(due_y.pop_front());
    end
  end

  initial begin
    string   path;
    int      fd;
    int      count;
    string   kind;
    result_t row;
    logic [15:0] field[12];
    logic [25:0] want_x;
    logic [25:0] want_y;
    logic [25:0] want_z;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst_n = 1'b0;
    in_valid = 1'b0;
    {kx, ky, rho, iref, pw} = '0;
    rot = '0;
    trans = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "P") begin
        // drain, then a new pose
        repeat (LATENCY + Y_READ + 2) @(posedge clk);
        #1;
        for (int k = 0; k < 12; k++) begin
          count = $fscanf(fd, "%h", field[k]);
        end
        for (int k = 0; k < 9; k++) begin
          rot[k] = field[k];
        end
        for (int k = 0; k < 3; k++) begin
          trans[k] = field[9 + k];
        end
      end else if (kind == "V") begin
        count = $fscanf(fd, "%h %h %h %h %h %h %h %h", kx, ky, rho, iref, pw, want_x, want_y, want_z);
        if (count != 8) begin
          $fatal(1, "bad vector line %0d", issued);
        end
        row.qx = want_x;
        row.qy = want_y;
        row.qz = want_z;
        row.rho = rho;
        row.iref = iref;
        row.pw = pw;
        expected.push_back(row);
        due.push_back(cycle + longint'(LATENCY));
        issued++;
        in_valid = 1'b1;
        @(posedge clk);
        #1;
        in_valid = 1'b0;

        // the point fields are not held by the caller
        kx = 16'($urandom);
        ky = 16'($urandom);
        rho = 16'($urandom);
        iref = 10'($urandom);
        pw = 6'($urandom);
        repeat (INTERVAL - 1 + (issued % 7 == 0 ? $urandom_range(0, 5) : 0)) @(posedge clk);
        #1;
      end else begin
        $fatal(1, "bad vector kind %s", kind);
      end
    end
    $fclose(fd);
    repeat (LATENCY + Y_READ + 4) @(posedge clk);

    if (due.size() != 0) begin
      $display("FAIL %0d results never arrived", due.size());
      errors++;
    end
    $display("project: %0d points, %0d checked, %0d mismatches, latency %0d", issued, checked, errors, LATENCY);
    if (errors == 0 && checked == issued && checked_x == issued && checked_y == issued && issued > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "project mismatch");
    end
    $finish;
  end

endmodule
