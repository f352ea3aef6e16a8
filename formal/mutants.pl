#!/usr/bin/perl
# ============================================================================
# mutants.pl   plants one survivor of the mutant check in an RTL copy
# ============================================================================
#
# perl mutants.pl NAME < rtl/UNIT.sv > UNIT_mutant.sv
#
# The module is renamed UNIT_mutant. Every edit must match exactly once, so
# an RTL change that moves the mutant's line stops the proof instead of
# proving an unchanged copy.

use strict;
use warnings;

my $name = shift or die "usage: mutants.pl NAME < unit.sv > unit_mutant.sv\n";
local $/;
my $text = <STDIN>;

sub edit {
  my ($pattern, $replace) = @_;
  my $count = () = $text =~ /$pattern/g;
  die "mutants.pl $name: $count matches of $pattern\n" unless $count == 1;
  $text =~ s/$pattern/$replace->()/e;
}

# Pacer block of rate_recovery, split into residue and tick
sub split_pacer {
  my ($register) = @_;
  edit(qr/(  always_ff \@\(posedge clk or negedge rst_n\) begin\n    if \(!rst_n\) begin\n      residue    <= '0;\n.*?\n  end\n)/s, sub {
    my $block = $1;
    (my $kept = $block) =~ s/^      pixel_tick <= .*\n//mg;
    (my $tick = $block) =~ s/^      residue    <= .*\n//mg;
    $tick =~ s/ or negedge rst_n//;
    $tick =~ s/    if \(!rst_n\) begin\n      pixel_tick <= 1'b0;\n    end else if/    if/;
    return $register eq 'pixel_tick' ? "$kept\n$tick" : $block;
  });
}

if ($name eq 'pacer') {
  # Ctl 94: panel 0's pixel_tick is never reset
  split_pacer('pixel_tick');
  $text =~ s/^module rate_recovery$/module rate_recovery_mutant/m;
} elsif ($name eq 'pacer_fault') {
  # The same lost reset on phase_error, which a port shows after reset
  edit(qr/      phase_error   <= '0;\n/, sub { '' });
  edit(qr/        phase_error  <= error_next;\n/, sub { '' });
  edit(qr/(  assign measure_good   =)/, sub {
    "  always_ff \@(posedge clk) begin\n    if (measure && detect_run) begin\n      phase_error <= error_next;\n    end\n  end\n\n$1"
  });
  $text =~ s/^module rate_recovery$/module rate_recovery_mutant/m;
} elsif ($name eq 'words') {
  # All 9: bit 1 of panel 0's crop_width stuck at 1 in the rounding of
  # line_words
  edit(qr/\|shadow\[p\]\.crop_width\[1:0\]/, sub {
    '|{shadow[p].crop_width[1] | (p == 0), shadow[p].crop_width[0]}'
  });
  $text =~ s/^module config_cdc$/module config_cdc_mutant/m;
} elsif ($name eq 'bound') {
  # Ctl 97: panel 0's next_last_word loads at every edge
  edit(qr/end else if \(immediate_ahead\) begin/, sub { 'end else if (immediate_ahead || p == 0) begin' });
  for my $bound (qw(next_crop_y next_first_word next_end_row)) {
    for (1 .. 2) {
      $text =~ s/^(          \Q$bound\E\[p\]\s+<= )(?!immediate_ahead)(.*);$/$1immediate_ahead ? $2 : $bound\[p\];/m
        or die "mutants.pl $name: no load of $bound\n";
    }
  }
  $text =~ s/^module config_cdc$/module config_cdc_mutant/m;
} elsif ($name eq 'gates') {
  # Not a mutant: each clock gate becomes the enable of the registers
  # behind it, for proofs without multiclock, where every register takes
  # the one clock. The cell latches its enable while the clock is low, so
  # the register loads at the edges where enable or scan_enable is high.
  my $gates = 0;
  while ($text =~ s/^(\s*)clock_gate \w+ \(\n\s*\.clk\s+\((\w+)\),\n\s*\.enable\s+\((.*)\),\n\s*\.scan_enable\s+\((\w+)\),\n\s*\.gated_clk\s+\((\w+)\)\n\s*\);\n//m) {
    my ($clock, $enable, $scan, $gated) = ($2, $3, $4, $5);
    my $count = $text =~ s/always_ff \@\(posedge \Q$gated\E\) begin/always_ff \@(posedge $clock) if (($enable) | $scan) begin/g;
    die "mutants.pl gates: $count registers behind $gated\n" unless $count == 1;
    $gates++;
  }
  die "mutants.pl gates: no clock gate\n" unless $gates;
  print $text;
  exit 0;
} else {
  die "mutants.pl: unknown mutant $name\n";
}

$text =~ /^module \w+_mutant$/m or die "mutants.pl $name: module not renamed\n";
print $text;
