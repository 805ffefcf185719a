#!/usr/bin/perl
# ----------------------------------------------------------------------------
# equiv_netlist.pl - eqcheck's copy of a netlist without scan ports and lockups
# ----------------------------------------------------------------------------
# equiv_netlist.pl NETLIST > COPY
# scan_out leaves the port list and becomes a wire. Each lockup latch is
# replaced by a wire from its input to its output, since it lies only on
# the scan path, which scan_en at 0 closes, and eqcheck finds no partner
# for it in the RTL.
use strict;
use warnings;

local $/;
my $text = <>;

$text =~ s/(module fgs_tracker\s*\([^;]*?),\s*scan_out\s*\)/$1)/s
    or die "equiv_netlist: no scan_out in the port list\n";
$text =~ s/^\s*output \[15:0\] scan_out;/ wire [15:0] scan_out;/m
    or die "equiv_netlist: no scan_out declaration\n";

my $lockups = 0;
$text =~ s{sky130_fd_sc_hd__dlxtn_\d+\s+scan_lockup_\d+\s*\(([^;]*)\);}{
    my $pins = $1;
    my ($input)  = $pins =~ /\.D\(([^()]*)\)/;
    my ($output) = $pins =~ /\.Q\(([^()]*)\)/;
    die "equiv_netlist: lockup latch without D or Q\n" unless defined $input && defined $output;
    $lockups++;
    "assign $output = $input;";
}gse;

print $text;
print STDERR "equiv_netlist: scan_out made a wire, $lockups lockup latches bypassed\n";
