module icf_cull_test (
  input  logic [7:0]  ray_mask,
  input  logic [5:0]  ray_flags,
  input  logic [15:0] record,
  output logic        survive
);

  logic ray_force_opaque;
  logic ray_force_non_opaque;
  logic ray_cull_opaque;
  logic ray_cull_non_opaque;
  logic ray_skip_triangles;
  logic ray_skip_procedural;
  logic [7:0] instance_mask;
  logic hidden;
  logic record_force_opaque;
  logic record_force_non_opaque;
  logic record_opaque;
  logic procedural;
  logic opaque;
  logic mask_hit;
  logic type_skipped;
  logic opacity_culled;

  assign ray_force_opaque = ray_flags[0];
  assign ray_force_non_opaque = ray_flags[1];
  assign ray_cull_opaque = ray_flags[2];
  assign ray_cull_non_opaque = ray_flags[3];
  assign ray_skip_triangles = ray_flags[4];
  assign ray_skip_procedural = ray_flags[5];

  assign instance_mask = record[7:0];
  assign hidden = record[8];
  assign record_force_opaque = record[9];
  assign record_force_non_opaque = record[10];
  assign record_opaque = record[11];
  assign procedural = record[12];

  // ray overrides win over the record's
  always_comb begin
    if (ray_force_opaque) begin
      opaque = 1'b1;
    end else if (ray_force_non_opaque) begin
      opaque = 1'b0;
    end else if (record_force_opaque) begin
      opaque = 1'b1;
    end else if (record_force_non_opaque) begin
      opaque = 1'b0;
    end else begin
      opaque = record_opaque;
    end
  end

  assign mask_hit = |(ray_mask & instance_mask);
  assign type_skipped = procedural ? ray_skip_procedural : ray_skip_triangles;
  assign opacity_culled = opaque ? ray_cull_opaque : ray_cull_non_opaque;
  assign survive = mask_hit & ~hidden & ~type_skipped & ~opacity_culled;

endmodule
