// =============================================================================
// sgl_ref_model_test.sv Hand-worked cases for the reference model
// =============================================================================

module sgl_ref_model_test;

  import sgl_pkg::*;
  import sgl_ref_pkg::*;

  sgl_host_memory     host;
  sgl_translation_map map;
  sgl_reference       reference;
  sgl_request_t       expected [$];
  int                 failures;
  int                 cases;
  bit                 mutate;

  localparam bit [7:0] FUNCTION = 8'h03;
  localparam bit [7:0] TAG      = 8'h5A;

  // ---------------------------------------------------------------------------
  // Expected requests
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] translated(bit [63:0] address);
    return {map.page(FUNCTION, address[63:12]), address[11:0]};
  endfunction

  function automatic void data(longint unsigned offset, longint unsigned length, bit [63:0] address, bit last = 0);
    sgl_request_t request;
    request = '{default: '0};
    request.address = translated(address);
    request.length  = length;
    request.offset  = offset;
    request.tag     = TAG;
    request.last    = last;
    expected.push_back(request);
  endfunction

  function automatic void bucket(longint unsigned offset, longint unsigned length, bit last = 0);
    sgl_request_t request;
    request = '{default: '0};
    request.length = length;
    request.offset = offset;
    request.tag    = TAG;
    request.last   = last;
    request.bucket = 1'b1;
    expected.push_back(request);
  endfunction

  function automatic void error(longint unsigned offset);
    sgl_request_t request;
    request = '{default: '0};
    request.offset = offset;
    request.tag    = TAG;
    request.last   = 1'b1;
    request.error  = 1'b1;
    expected.push_back(request);
  endfunction

  // ---------------------------------------------------------------------------
  // Compare one prediction
  // ---------------------------------------------------------------------------

  function automatic void check(string name, bit [DESC_W-1:0] inline_descriptor, bit write = 0);
    sgl_prediction prediction;
    bit            same;
    cases++;
    if (mutate && expected.size() != 0) begin
      expected[0].length = expected[0].length + 1;
    end
    prediction = reference.predict(sgl_command(inline_descriptor, write, TAG, 16'h0001, FUNCTION));
    same = (prediction.requests.size() == expected.size());
    foreach (expected[i]) begin
      if (same && prediction.requests[i] != expected[i]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      failures++;
      $display("ERROR: model case %s", name);
      foreach (prediction.requests[i]) begin
        $display("  predicted %s", sgl_request_text(prediction.requests[i]));
      end
      foreach (expected[i]) begin
        $display("  expected  %s", sgl_request_text(expected[i]));
      end
    end
    expected.delete();
  endfunction

  function automatic void segment(bit [63:0] address, bit [DESC_W-1:0] descriptors [$]);
    foreach (descriptors[i]) begin
      host.write(address + 16 * i, descriptors[i]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  initial begin
    sgl_prediction prediction;

    host      = new();
    map       = new();
    reference = new(host, map);
    mutate    = $test$plusargs("mutate");
    failures  = 0;
    cases     = 0;

    // Inline data block across two page boundaries
    data(0, 'h800, 64'h1000_0800);
    data('h800, 'h1000, 64'h1000_1000);
    data('h1800, 'h800, 64'h1000_2000, 1);
    check("inline data block over three pages", sgl_descriptor(SGL_DATA_BLOCK, 64'h1000_0800, 'h2000));

    // Inline bit bucket, read and write
    bucket(0, 512, 1);
    check("inline bit bucket, read", sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 512));
    bucket(0, 0, 1);
    check("inline bit bucket, write", sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 512), 1);

    // Inline zero-length data block
    bucket(0, 0, 1);
    check("inline zero-length data block", sgl_descriptor(SGL_DATA_BLOCK, 64'h7000, 0));

    // Last segment ending in a zero-length data block
    segment(64'h2_0000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'h3000, 100),
                          sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 50),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h0, 0),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h4000, 0)});
    data(0, 100, 64'h3000);
    bucket(100, 50);
    bucket(150, 0, 1);
    check("last segment ending in zero bytes", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_0000, 64));

    // The same list in a write command: the bit bucket counts zero bytes
    data(0, 100, 64'h3000);
    bucket(100, 0, 1);
    check("write command with a bit bucket", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_0000, 64), 1);

    // Segment, then last segment ending in a bit bucket
    segment(64'h2_1000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'h5FF0, 32),
                          sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_2000, 32)});
    segment(64'h2_2000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'h9000, 16),
                          sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 700)});
    data(0, 16, 64'h5FF0);
    data(16, 16, 64'h6000);
    data(32, 16, 64'h9000);
    bucket(48, 700, 1);
    check("segment chain ending in a bit bucket", sgl_descriptor(SGL_SEGMENT, 64'h2_1000, 32));

    // Segment whose final descriptor is a data block
    segment(64'h2_3000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'hA000, 64),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'hB000, 64)});
    data(0, 64, 64'hA000);
    error(64);
    check("segment ending in a data block", sgl_descriptor(SGL_SEGMENT, 64'h2_3000, 32));

    // Pointer that is not the final descriptor of its segment
    segment(64'h2_4000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'hA000, 64),
                          sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_2000, 32),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'hB000, 64)});
    data(0, 64, 64'hA000);
    error(64);
    check("pointer inside a last segment", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_4000, 48));
    data(0, 64, 64'hA000);
    error(64);
    check("pointer not final in a segment", sgl_descriptor(SGL_SEGMENT, 64'h2_4000, 48));

    // Pointer as the final descriptor of a last segment
    segment(64'h2_5000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'hA000, 8),
                          sgl_descriptor(SGL_SEGMENT, 64'h2_2000, 32)});
    data(0, 8, 64'hA000);
    error(8);
    check("pointer final in a last segment", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_5000, 32));

    // Segments at 8 mod 16, the second across a page
    segment(64'h2_B008, '{sgl_descriptor(SGL_DATA_BLOCK, 64'hC000, 32),
                          sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 16),
                          sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_BFF8, 32)});
    segment(64'h2_BFF8, '{sgl_descriptor(SGL_DATA_BLOCK, 64'hD000, 8),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'hE000, 8)});
    host.write_qword(64'h2_B000, 64'hFFFF_FFFF_FFFF_FFFF);
    host.write_qword(64'h2_B038, 64'hFFFF_FFFF_FFFF_FFFF);
    data(0, 32, 64'hC000);
    bucket(32, 16);
    data(48, 8, 64'hD000);
    data(56, 8, 64'hE000, 1);
    check("segments at 8 mod 16", sgl_descriptor(SGL_SEGMENT, 64'h2_B008, 48));

    // Malformed pointers
    error(0);
    check("pointer at 4 mod 8", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_2004, 32));
    error(0);
    check("pointer at 12 mod 16", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_200C, 32));
    error(0);
    check("zero-length pointer", sgl_descriptor(SGL_SEGMENT, 64'h2_2000, 0));
    error(0);
    check("pointer length not a multiple of 16", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_2000, 40));

    // Unknown type and nonzero subtype
    error(0);
    check("type 4", sgl_descriptor(4'h4, 64'h1000, 16));
    error(0);
    check("type 15", sgl_descriptor(4'hF, 64'h1000, 16));
    error(0);
    check("data block with subtype 1", sgl_descriptor(SGL_DATA_BLOCK, 64'h1000, 16, 4'h1));
    segment(64'h2_6000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'h1000, 16),
                          sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 16, 4'h2),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h2000, 16)});
    data(0, 16, 64'h1000);
    error(16);
    check("bit bucket with subtype 2", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_6000, 48));

    // Exactly 16 MiB and one byte more
    bucket(0, 'h100_0000, 1);
    check("bit bucket of 16 MiB", sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 'h100_0000));
    error(0);
    check("bit bucket of 16 MiB and one byte", sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 'h100_0001));
    segment(64'h2_7000, '{sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 'hFF_F000),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h40_0000, 'h1000)});
    bucket(0, 'hFF_F000);
    data('hFF_F000, 'h1000, 64'h40_0000, 1);
    check("data block ending at 16 MiB", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_7000, 32));
    segment(64'h2_8000, '{sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 'hFF_EF9C),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h40_0F00, 'h2000)});
    bucket(0, 'hFF_EF9C);
    data('hFF_EF9C, 'h100, 64'h40_0F00);
    error('hFF_F09C);
    check("data block crossing 16 MiB", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_8000, 32));
    segment(64'h2_9000, '{sgl_descriptor(SGL_BIT_BUCKET, 64'h0, 'hFF_F000),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h40_0000, 'h1000),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h0, 0)});
    prediction = reference.predict(sgl_command(sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_9000, 48), 0, TAG, 0, FUNCTION));
    cases++;
    if (!prediction.unrepresentable) begin
      failures++;
      $display("ERROR: model case zero-length carrier at 16 MiB not flagged");
    end

    // Translation fault on the second of three pieces
    map.fault(FUNCTION, 52'h11001, 8'h04);
    data(0, 'h1000, 64'h1100_0000);
    error('h1000);
    check("translation fault", sgl_descriptor(SGL_DATA_BLOCK, 64'h1100_0000, 'h3000));
    prediction = reference.predict(sgl_command(sgl_descriptor(SGL_DATA_BLOCK, 64'h1100_0000, 'h3000), 0, TAG, 0, FUNCTION));
    cases++;
    if (prediction.translations.size() != 3) begin
      failures++;
      $display("ERROR: model case translation fault lists %0d translations", prediction.translations.size());
    end

    // Fault below a later decode error
    segment(64'h2_A000, '{sgl_descriptor(SGL_DATA_BLOCK, 64'h1100_0FF0, 'h20),
                          sgl_descriptor(SGL_DATA_BLOCK, 64'h9000, 'h10),
                          sgl_descriptor(4'h7, 64'h0, 0)});
    data(0, 'h10, 64'h1100_0FF0);
    error('h10);
    check("fault below a decode error", sgl_descriptor(SGL_LAST_SEGMENT, 64'h2_A000, 48));

    // Other functions translate the same page elsewhere
    cases++;
    if (map.page(8'h01, 52'h1) == map.page(8'h02, 52'h1) || map.page(8'h01, 52'h1) == map.page(8'h01, 52'h2)) begin
      failures++;
      $display("ERROR: model case translation map aliases");
    end

    // Unwritten memory
    prediction = reference.predict(sgl_command(sgl_descriptor(SGL_LAST_SEGMENT, 64'h7_0000, 16), 0, TAG, 0, FUNCTION));
    cases++;
    if (!prediction.unwritten || !prediction.error) begin
      failures++;
      $display("ERROR: model case unwritten memory not flagged");
    end

    $display("model cases %0d failures %0d", cases, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
